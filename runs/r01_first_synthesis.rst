.. ===========================================================================
.. r01_first_synthesis.rst
.. First synthesis of the full RTL, cell counts and lane choice
.. ===========================================================================

R01 First synthesis and lane count
==================================

The whole RTL at ``MAC_LANES`` = 2 was synthesized for the first time through
the flow's synthesis stage (``make fit-synth``), with hierarchy kept, the area
script of ABC against the slow Liberty at 7.5 ns, and local clock gates
inferred. The top's own logic was synthesized with the partitions and SRAMs as
black boxes.

The partition came out at about twice the planned size. The table below gives
the counts, buffers and ties aside.

==========================  ==============  ==========  ================
Unit                        Logic cells     Flops       Area (um2)
==========================  ==============  ==========  ================
fit_active_set              15,209          1,613       198,300
fit_correlator              5,065           1,110       94,400
fit_ingest                  3,130           1,444       87,500
fit_mac (both lanes)        2,985           126         32,600
fit_cholesky                2,881           184         34,200
fit_ctrl                    2,510           680         49,500
fit_queue                   2,319           611         45,500
fit_output                  1,844           468         35,500
fit_engine_divide           846             52          9,500
fit_solve                   808             32          8,400
**psd_fit**                 **37,850**      **6,717**   **613,400**
top's own logic             9,275           --          --
==========================  ==============  ==========  ================

Flops dominate the area (49 um2 each, 63.5 um2 once replaced by scan flops).
At the specification's 52% starting utilization the partition needs about
1.83 mm2 with its four SRAMs (241,700 um2), against the planning estimate of
1.16 mm2 (900 um x 1,290 um).

Lane count
----------

The two multiply-accumulate lanes are 2,985 cells, about 8% of the
partition. One lane would leave the partition near 36,000 cells, no nearer
the planned 18,000 in any useful sense, and would take the review's worst case
from 826 to 979 cycles (``python3 model/fit.py --worst-case --lanes 1``),
halving the fit rate that the readout is sized for. Three or four lanes would
not shorten that case at all, because the gradient and correlation terms share
the single template port. ``MAC_LANES`` therefore stays at 2. The size lies in
the sequencer's register arrays and the correlator's window registers, which
are being reduced in the RTL, and the outline follows the synthesized area at
52% until RTL freeze.
