.. ===========================================================================
.. r03_partition_cts.rst
.. Partition clock trees and timing repair
.. ===========================================================================

R03 Partition clock trees
=========================

The clock trees of ``clk_core`` and ``clk_fit`` were built on the placed
partition of run R02 (``make fit-cts``), with leaf clusters of eight for the
kit's fanout limit, the SRAM clock pins taken off the macro tree and hung on
the register tree, then the SDC read again with the tree built, setup and hold
repair at both corners, and detailed placement with the padding rule.

The first attempt stopped in global routing estimates with a loop of
``GRT-0273`` while the tree's non-default rule was dropped net by net, so the
tree is now built with ``-apply_ndr none``. The trunk rule applies to the top's
trunks, which the partition does not contain.

The table below gives the figures with placement parasitics, so they are
estimates until extraction.

==========================================  ====================  ====================
Figure                                      Before CTS (R02)      After CTS and repair
==========================================  ====================  ====================
Setup WNS / TNS, slow                       -0.266 / -4.27 ns     -0.241 / -1.63 ns
Hold WNS / TNS, fast                        --                    +0.070 / 0 ns
clk_core register arrival, slow             --                    2.043 to 2.368 ns
clk_fit register arrival, slow              --                    1.814 to 2.077 ns
Hold buffers added                          --                    1,285
Utilization                                 54%                   60%
==========================================  ====================  ====================

Insertion stays inside the partition's 2.6 ns share of the 5.1 ns budget. The
registers' own spread is 0.33 ns on ``clk_core`` and 0.26 ns on ``clk_fit``;
the two clocks' means differ by 0.235 ns, which the partition's timing views
carry to the top. Global routing of this database still overflowed on the
first trials (45 edges at best, over the window SRAMs and at the east end of
the queue band), so detailed routing has not been started.
