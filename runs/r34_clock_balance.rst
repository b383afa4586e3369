.. ===========================================================================
.. r34_clock_balance.rst
.. Clock balance on the extracted wires, runs R34 to R36
.. ===========================================================================

Clock balance on the extracted wires (R34 to R36)
=================================================

This record continues ``r32_release.rst``. Release 1.0 (R32) missed the
flat skew limit at the slow and typical corners (1.203 and 0.794 ns
against 0.7 ns), and its partition missed the port budget of its record
outputs by 0.437 ns. Both levels' ECO stages now balance their clock
trees on the extracted wires. Runs R34 and R35 built the first two forms
of the change and showed what was wrong with each; R36 is the run of the
form that stands.

Each run started from a copy of R32's build folder, so that make redid
only the stages whose inputs had changed: the partition's ECO stage and
what follows it, and every stage of the top, whose inputs include the
partition's views. The stages before them are those of R32, whose inputs
are unchanged and which R32 showed to repeat exactly at 8 threads. Every
stage ran at 8 threads.

Causes in R32
-------------

The record of R32 grouped the registers' arrivals by clock gate. Three
causes stood out, and a fourth came to light in the partition's tree
stage:

- The tree stage delays ``clk_fit`` by a chain of eight buffers at its
  pin until the median latencies of the two clocks meet. It measured them
  with the constraints' driving cell on the clock ports
  (``sg13g2_buf_4``), which takes about 0.37 ns to drive the heavy
  ``clk_core`` pin net and 0.05 ns to drive ``clk_fit``'s one buffer. The
  top's trunk drivers replace that cell, and behind the pins, as the
  timing views and the flat timing see them, the extracted medians lay
  0.30 ns apart (2.548 ns ``clk_core``, 2.852 ns ``clk_fit``), two stages
  of the chain.
- Fanout splits of the tree stage and sink buffers of the ECO stage stand
  behind a leaf buffer, one stage more than the rest of their tree. The
  latest 36 ``clk_core`` registers (2.77 to 2.94 ns behind the pin) and
  the latest eight ``clk_fit`` registers (3.02 to 3.47 ns) sat behind one
  or two of them, among them ``rec_horizon[4]`` (2.911 ns), whose output
  missed its budget, referred to a register at 2.567 ns.
- The top's tree stage centres each group of core registers (behind the
  merge gate, behind the core gate, and the free registers) on the
  partitions' middle with estimated wires. Routed, the group behind the
  core gate came 0.27 ns earlier than estimated.

Changes
-------

============  ==============================================================
Commit        Change
============  ==============================================================
``f3a4491``   Partition ECO: the ``clk_fit`` chain gives up the stages that
              bring the extracted medians closest, measured from the
              earliest load of each port net at nominal delay. Both
              levels: a split or sink buffer behind a leaf buffer is fed
              from the net ahead of that buffer, where the net has a load
              to spare. Top ECO: leaves that arrive before the partitions'
              earliest register, or their latest less 0.6 ns, get buffers
              ahead of their clock input.
``6d9439e``   The net ahead must be driven by a buffer, not a clock gate.
``1543bfc``   Top ECO: each group gives up cells of the chain ahead of its
              entry while its middle lies after the partitions' middle.
``582887d``   The clock edits come before the incremental global route, and
              a leaf buffer left without loads goes with its net.
============  ==============================================================

R34: commit ``f3a4491``
-----------------------

The partition's ECO stage (44 min) removed two chain stages of 0.137 ns
(medians 2.675 and 2.888 ns from the port nets' earliest loads) and fed
23 split and sink buffers from the net ahead. Its registers then lay
within 0.470 ns of each other behind the pins (2.382 to 2.852 ns, medians
2.537 ns ``clk_core`` and 2.601 ns ``clk_fit``), against 1.058 ns in R32
(2.410 to 3.468 ns). The stage's hold repair needed 23 cells instead of
60, and its route ended with no violation and no antenna net.

Setup in the stage's own view went from -2.204 to -2.450 ns, on a
``u_cholesky`` path (``carried[3]`` into ``base_once[37]``). Ten of the
moved splits had gone onto the outputs of local clock gates
(``sg13g2_slgcp_1``), each of which then drove three ``buf_16`` inputs;
its slower edge held back the whole branch, and ``carried[3]`` launched
about 0.4 ns later than the trim and the move alone would give. The
move also left nine buffers in each partition whose every load had moved
up, driving nothing.

The top on R34's views (38 min) put its registers at 3.349 to 4.199 ns
in its ECO stage's view, against the partitions' 3.311 to 3.941 ns: the
free registers' group lay 0.53 ns and the merge group 0.18 ns past the
partitions' middle, so the leaf floor (3.341 ns) had nothing to do. The
flat timing script stopped before measuring::

    clock_flat: slow 104 drivers without parasitics
    clock_flat: FAIL 104 drivers have no parasitics from the SPEF files

The script allows 100 unannotated drivers for the SRAMs' unconnected
outputs (66 in R32); the 38 more were the nine idle buffers of each of
the four partitions and two of the top, left by the top's own move. The
script's guard was thus seen to fail on a bad database.

R35: commit ``6d9439e``
-----------------------

With the net ahead required to have a buffer as its driver, 13 buffers
moved up, and four leaf buffers were left driving nothing. The partition's ECO stage ended at -2.181 ns of setup in its
own view (R32: -2.204 ns) and +0.030 ns of hold, with 24 hold cells, no
route violation and no antenna net. The idle leaf buffers were still
there, so R35 was superseded before its top was built for the record; a
top built on it with the code of ``582887d`` is a trial and is given
under Trials below.

R36: commit ``582887d``
-----------------------

TO BE COMPLETED

Trials
------

Jumpers in the partition's ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R32's open antenna net (``net44489``) is a wire of the ECO stage's hold
repair. A trial of the stage on R32's route ran the router's antenna
repair with jumpers only after the incremental global route. It found 15
antenna violations on the global routes and inserted no jumper, so it
was not kept. R34, R35 and R36 ended their ECO routes with no antenna
net, since their hold repair placed other cells.
