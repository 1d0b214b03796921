Clock tree
==========

``clk_core`` is one tree for every mode. It starts at the scan test mux
of the clock unit in the north window, runs down to a trunk of
``sg13g2_buf_16`` buffers along the middle of the logic band, and ends in
leaves that the tree builder lays under eight trunk taps. ``aclk`` has a
tree of its own, which starts beside it, runs to the AXI slave at the west
end and is delayed at its root to meet ``clk_core`` at the register
crossing.

You build both with ``make cts``, which runs ``flow/cts.tcl`` on
``build/7_scan.odb`` and writes ``build/8_cts.odb``. The numbers that the
stage uses are set under "Clock tree" in ``flow/settings.tcl``.

The tree is built at the 150 MHz grade, since the Makefile's
``FLOW_GRADE`` is ``tcr150`` unless you set it. The tree builder's clocks
then take the 6.666 ns period, and the repairs after the tree judge setup
at that period. The one tree serves both grades. Its targets under
"Clock insertion" in the specification (2.7 ns of insertion delay, 0.6 ns
of skew and 0.5 ns at the register crossing) are the same at 133 MHz and
at 150 MHz, and so is the window on the SRAM clock pins below.

Structure
---------

=================  =======================================  =============================================
Part               Cells                                    Placement
=================  =======================================  =============================================
clock ports        ``sg13g2_buf_8`` at ``clk_hr``,          at the port; one drives the glitch-free mux's
                   ``clk_lr`` and ``aclk``, and a second    gates, the other leaf buffers for the mux's
                   at ``clk_hr`` and ``clk_lr``             own flip-flops
test mux           ``sg13g2_mux2_2``                        the ``clk_core`` test mux, sized up from
                                                            ``sg13g2_mux2_1`` to drive the trunk root
trunk root         ``clk_trunk_root`` (``sg13g2_buf_16``)   beside the ``clk_core`` test mux
trunk              ``clk_trunk_0``, two repeaters and six   along y = 430.6 um, the middle of the band
                   branch buffers (``sg13g2_buf_16``)       between the macro rows
taps               ``clk_tap_0`` to ``clk_tap_7``           at the centres of eight slices of the core,
                   (``sg13g2_buf_16``)                      418.1 um apart
leaves             ``sg13g2_buf_4`` and ``sg13g2_buf_8``    built by ``clock_tree_synthesis`` under each
                   at most 8 loads each                     tap, in clusters of at most 60 um
clock gates        ``sg13g2_slgcp_1`` copies, at most 6     at the centre of their registers
                   loads within 60 um
aclk trunk         ``aclk_trunk_root``, three repeaters     from its test mux to the middle of its sinks
                   and ``aclk_tap``                         at the west end
SRAM clock delay   ``sg13g2_buf_4`` chains                  at the clock pins of the sample buffers and
                                                            the code store
scan_clk delay     two ``sg13g2_buf_4``                     before the scan input of the ``clk_core``
                                                            test mux
=================  =======================================  =============================================

Trunk
-----

The core is 3,344.64 um wide, so a tree from one root has to cross about
1.7 mm each way. The trunk splits in two at each of three levels, so every
tap has the same buffers and the same wire behind it and the taps need no
balancing against each other. A branch longer than 420 um gets a repeater.

=========  ================  =========  =====================================
Level      Branch (um)       Buffers    Position
=========  ================  =========  =====================================
drop       363               1          from the mux, placed at (1,696.8, 793.8)
                                        um in the run below, down to the
                                        core centre line
1          836.2             2 each     two halves, one repeater each way
2          418.1             1 each     quarters
3          209.0             1 each     eighths, the taps
=========  ================  =========  =====================================

A tap sees six ``sg13g2_buf_16`` from the mux and about 1,830 um of wire.
Each buffer drives one or two branches of about 420 um, which takes about
0.18 ns at the slow corner.

Every register, clock gate and SRAM clock pin that the mux drives is
handed to the tap of its slice. The tree builder is then run with clocks
defined at the two test mux outputs only. It passes through the trunk,
whose buffers are marked as timing buffers, builds an H-tree under each
tap and balances the branches by inserting delay buffers. The mode clocks
are left out at this point because the builder would otherwise balance
the glitch-free mux's own flip-flops, which it reaches through the mux
gates, against the whole tree.

The builder pads each branch by the average arrival of its registers, so
its padding lifts the latest registers up to about 0.1 ns above the
slowest branch that it leaves alone. The stage therefore removes the delay
buffers on the path of the latest register, one at a time, while that
lowers the latest arrival and the register skew stays under 0.45 ns.

Clock gates
-----------

Synthesis gives one gate to each enable, and some gates drive up to 180
registers. A tree behind such a gate would add three buffer levels to its
registers. The stage therefore splits every gate into copies that drive
at most six loads within 60 um, each placed at its registers, and keeps
the tree builder from building anything behind them. A copy then stands
where a leaf buffer would, and the tree builder balances it with the
registers. Six loads keep the gate's output transition under the 150 ps
that sign-off allows at the typical corner.

SRAM clock pins
---------------

The sample buffers and the code store are taken off the tree while the
leaves are built, because the tree builder would give them a macro tree of
their own. Once the leaves are built and trimmed, each is clocked from the
tap of its slice through a chain of ``sg13g2_buf_4`` placed at its clock
pin. The partial-sum banks stay on the tree. Each is clocked through its
own copy of the bank clock gate at leaf level and arrives with the
registers.

The chain sets the pin's lead, which is the mean ``clk_core`` arrival at
the macro's capture registers less the arrival at the pin. The capture
registers are the ones whose data input the macro's read data reaches
through buffers alone, so a positive lead clocks the macro ahead of the
registers that take its reads. The stage adds buffers one at a time while
the pin's arrival at the slow corner, on the placement estimate, is more
than ``sram_lead_ns`` (0.1 ns) ahead of the mean of its capture registers.
It keeps the last buffer only if that brings the pin closer to the target,
and prints the pin's arrival, the buffers and the lead on a ``cts:`` line.
A macro whose read data reaches no register stops the stage with FLW-0081.
The lead is taken against the macro's own capture registers rather than
every register of the tree, because the registers spread over about 0.27
ns (run 4) and a read is timed against its own capture registers alone.

An SRAM read takes about 5.2 to 5.4 ns from A_CLK to A_DOUT at the slow
corner (the kit's Liberty) and goes straight into a register at the macro.
The read delay is fixed by the macro, so the 0.826 ns that the 150 MHz
grade takes from every hr path (the shorter cycle less the smaller
uncertainty) comes whole out of the read's slack. The placement trial of
the 150 MHz grade, timed with ideal clocks, left the reads 0.576 ns of
setup slack and the SRAM inputs (address, write data and enables) 0.621
ns. Both figures are estimates on placement parasitics. A lead moves setup
slack from the inputs, whose capture edge it brings forward, to the reads,
whose launch edge it brings forward, and gives the inputs the same amount
of hold margin. The 0.1 ns lead gives the reads part of what the inputs
can spare.

The clock report (see "Checking the tree") holds every SRAM clock pin,
those of the partial-sum banks included, to a window. The arrival at each
capture register less the arrival at the pin must lie between -0.35 ns and
0.40 ns, so the pin may lag its earliest capture register by at most 0.35
ns and lead its latest by at most 0.40 ns. The lag is bounded by the
reads' 0.576 ns of slack in the trial and the lead by the inputs' 0.621
ns, each less about 0.2 ns that is kept for routing and extraction. The
capture registers stand in for the registers that drive the SRAM inputs,
whose own paths are left to sign-off timing. The window is sized at 150
MHz and applies at 133 MHz too, where every hr path has 0.826 ns more.
Note that the skew target still counts every SRAM clock pin as a sink of
``clk_core``, so the lead must also fit in the 0.6 ns.

aclk
----

``aclk`` bypasses the glitch-free mux and its tree is much shorter, so it
would run about 0.5 ns ahead of ``clk_core``. After the leaves are built,
the stage inserts ``sg13g2_buf_8`` delay buffers between the ``aclk``
test mux and the aclk trunk while that brings the registers of the
crossing closer on average, measured at the slow corner in hr.

Scan shift
----------

In shift both test muxes pass ``scan_clk`` to the same trees. The
glitch-free mux delays the functional clocks by its AND and OR cells
before the ``clk_core`` test mux, but not ``scan_clk``, so in shift the
``clk_core`` registers would run about 0.2 ns ahead of the ``aclk``
registers at the slow corner. Two ``sg13g2_buf_4`` on the scan input of
the ``clk_core`` test mux make up for the two cells at both corners, so
the trees meet in shift as they do in hr and lr. Without them the AXI
inputs, whose shift budget counts from the mean ``scan_clk`` arrival, lost
hold at the fast corner.

After the tree
--------------

The stage reads the mode constraints again with ``::clock_tree_built``
set, so that the port budgets count from the registers' mean clock
arrival. It then repairs slew, capacitance and fanout, setup with a
margin of 0.2 ns, and hold at the slow and fast corners with a margin of
0.1 ns (see "Hold repair"), and legalizes the placement. The repairs
leave nets under case analysis alone, so ``scan_en`` is released from it
for the design rules, because every gate copy loads it, and for hold, so
that the scan chains' shift paths are repaired too. ``flow/open_corners.tcl`` loads both corners for this and
the later stages.

Hold repair
-----------

``flow/hold.tcl`` repairs hold in the tree, global routing and ECO
stages. Each round finds every endpoint whose hold slack at either corner
is under the stage's margin and puts one delay cell ahead of that
endpoint's own pin, so that only the paths that end there are slowed.
The cell depends on how far the endpoint is under the margin:

==================  ========================
Under margin (ns)   Delay cell
==================  ========================
up to 0.06          ``sg13g2_buf_1``
0.06 to 0.20        ``sg13g2_dlygate4sd1_1``
over 0.20           ``sg13g2_dlygate4sd3_1``
==================  ========================

After each round the parasitics are estimated again, and a cell is taken
back when its endpoint's setup slack at the slow corner has fallen under
``hold_setup_keep`` (0.3 ns). That endpoint, any endpoint that starts
under 0.3 ns of setup slack, and every top-level port are left alone from
then on, so they keep their hold miss for the stage's report and for
sign-off. At most eight rounds are run.

=======  ===========  ===============================================
Stage    Margin (ns)  Parasitics
=======  ===========  ===============================================
cts      0.1          estimated from the placement
groute   0.1          estimated from the global routes
eco      0.05         extracted from the detailed routes, with the
                      new short nets timed on their pins alone
=======  ===========  ===============================================

Each round prints a ``hold STAGE:`` line with the cells added and taken
back and the worst hold slack. The last lines give the cells in place and
every endpoint left, with ``setup`` or ``port`` as the reason.

Up to Release 1.1 the flow repaired hold with ``repair_timing -hold``,
which buffers the driver's net and so delays every path through it. In
Release 1.0 and 1.1 it put two delay cells on the setup-critical carry
chain of partial-sum bank 1. ``scripts/hold_cells.tcl`` lists the delay
cells that lie on paths near the setup limit (see the verification
document, "Hold cells near the setup limit").

Routing and finishing
---------------------

Three more stages take the tree to a layout. Each reads both corners and
writes a database. Signals are routed on Metal2 to Metal5 from pins on
Metal1, and none runs above Metal5.

=========  ======================  =====================================================
Stage      Script                  Steps
=========  ======================  =====================================================
groute     ``flow/groute.tcl``     global routing with the layer adjustments of the
                                   placement stage, design rules with 40% margin, setup
                                   and endpoint hold on the global routes, antenna diodes
                                   (``sg13g2_antennanp``); writes ``build/9_groute.odb``
route      ``flow/route.tcl``      detailed routing, which fails on an unrouted net and
                                   counts the router's violations; writes
                                   ``build/10_route.odb``
eco        ``flow/extract.tcl``,   parasitics extracted from the detailed routes, the
           ``flow/eco_hold.tcl``,  hold endpoints of lr and shift listed, then repairs on
           ``flow/eco.tcl``        the extracted wires (see below); writes
                                   ``build/11_eco.odb``
finish     ``flow/finish.tcl``     antennas checked on the detailed routes and repaired
                                   with another detailed route while any remain, fill
                                   with ``sg13g2_fill_*`` only, then ``build/final.odb``,
                                   ``final.def``, ``final.v`` without fill and
                                   ``final.gds``
=========  ======================  =====================================================

You run them with ``make groute``, ``make route``, ``make eco`` and
``make gds``. The
GDS is streamed from the DEF by KLayout with the platform's layer
technology, whose LEF paths are written relative to the real folder of
the DEF, and with the cells' and the SRAMs' own GDS. Decap cells are left
out of the fill because they break the kit's Metal1 spacing rule (M1.b).

ECO on the routed design
------------------------

The earlier stages estimate the wires, and the last misses only show on
the extracted layout. The ECO stage reads the kit's pattern-rule
extraction of ``build/10_route.odb`` at both corners and repairs, in this
order:

#. a ``sg13g2_buf_4`` 4 um off the macro edge for every SRAM input whose
   extracted transition is over half the SRAMs' 0.595 ns limit, because
   two pins of one net can lie several hundred um apart on the same edge
   and the repair of the earlier stages buffers such a net only at its
   driver;
#. slew, capacitance and fanout with a 20% margin, with ``scan_en`` freed
   from case analysis as in the tree stage;
#. setup with a 0.1 ns margin, only when it misses that margin, and hold
   in hr at the endpoints with a 0.05 ns margin;
#. one ``sg13g2_dlygate4sd1_1`` ahead of each endpoint with less than
   0.05 ns of hold slack in lr or in shift, found by
   ``flow/eco_hold.tcl`` in a session of each mode, where hr setup leaves
   at least 1 ns for it.

Cells that the repairs left alone are locked while the new and resized
cells are legalized, so nothing else moves. The stage then takes up the
wires of every net whose pins changed or moved, routes those nets
globally and in detail, and reports the slack and the design-rule misses
again on a new extraction. The finishing stage reads its database.

Checking the tree
-----------------

``make clock-report-150`` runs ``scripts/clock_report.tcl`` on
``build/final.odb`` (or on the database named by ``CLOCK_DB``) in hr and
in lr with the constraints of the 150 MHz grade, and
``make clock-report-133`` does the same with those of the 133 MHz grade.
``make clock-report`` runs both. Each mode gets its grade's variables
from the sign-off configuration through ``flow/grade.py``, and a grade
whose constraints do not load fails. The arrivals do not depend on the
period, so both grades measure the same tree against the same targets.

The report works at the slow corner with the 5% derate of the
constraints. A routed database is extracted with the kit's pattern rules
into a SPEF beside it (``build/final_hr_150.spef`` for the final database
in hr at 150 MHz), and an earlier one is estimated from the placement. Every line begins with ``clock report``, the mode and
the grade, and each run keeps its log in
``build/logs/clock_report_MODE_GRADE.log``.

==============================  ===================================================  ====================
Figure                          Definition                                           Target
==============================  ===================================================  ====================
insertion delay                 latest arrival of the rising ``clk_core`` edge at    under 2.7 ns
                                any register or SRAM clock pin, counted from the
                                ``clk_hr`` or ``clk_lr`` pin
skew                            latest minus earliest arrival over every sink of     under 0.6 ns
                                ``clk_core``: registers, registers behind clock
                                gates, lock-up latches and SRAM clock pins
crossing skew                   largest difference between the launch and capture    under 0.5 ns
                                arrivals of any timed path between ``aclk`` and
                                ``clk_core``
SRAM clock lead                 for each clock pin of every SRAM, the ``clk_core``   least at least
                                arrival at each capture register less the arrival    -0.35 ns, largest at
                                at the pin, printed as mean, least and largest       most 0.40 ns
==============================  ===================================================  ====================

The capture registers are found by tracing every read data pin of the
macro through buffers to register D pins. Port B of a partial-sum bank
only writes, so its clock pin is measured against the port A read
registers on the same clock net. For each SRAM the report also prints
the read data pins in use, the capture registers on ``clk_core``, the
buffers passed and any other loads. A macro whose clock pin the timer
does not find, a clock pin without an arrival or without capture
registers, and a database without SRAMs all fail.

The script also prints the skew over the registers alone and the range of
the SRAM clock pins. ``INSERTION_NS``, ``SKEW_NS``, ``CROSSING_NS``,
``SRAM_LEAD_MIN_NS`` and ``SRAM_LEAD_MAX_NS`` override the targets. Each
run ends with ``clock report MODE GRADE: PASS`` or with the number of
misses, and exits non-zero on a miss. Before the grades and the lead
figure were added, the script was seen to fail with ``SKEW_NS=0.2``, and
on the routed database of run 3, whose SRAM clock pins ran up to 0.56 ns
ahead of the registers: skew over every sink 0.853 ns in hr.

Results
-------

The flow as described here was first recorded on the development build of
Release 2.0 (``runs/06_grade_150.rst``, attempt 3), built at 150 MHz. Its
clock report at the slow corner with the 5% derate, on
``build/final.odb`` extracted with the platform's nominal rules, gave the
same figures at both grades:

=========================  ==========  ==================  ==================
Figure (ns)                Target      hr, routed          lr, routed
=========================  ==========  ==================  ==================
insertion delay            2.7         2.453               2.440
skew, every sink           0.6         0.409               0.409
crossing skew              0.5         0.226               0.240
registers alone            \-          2.045 to 2.453      2.031 to 2.440
SRAM clock pins            \-          2.170 to 2.351      2.156 to 2.337
=========================  ==========  ==================  ==================

Every SRAM clock pin lay inside its lead window. The largest lag is bank
0's B port, 0.306 ns behind its earliest capture register, and the largest lead
the first sample buffer's, 0.231 ns ahead of its latest. The skew is
wider than Release 1.1's (0.409 against 0.269 ns) and stays inside the
0.6 ns target. ``scripts/clock_skew_trace.tcl`` groups the registers'
arrivals by clock gate, trunk tap and delay buffers; on run 6's database
the middle 98% of the registers lie within 0.188 ns (Release 1.1: 0.158
ns on its slow view SPEF), and the ends are gated branches: one register
alone behind a gate copy that hangs a level higher in tap 1's subtree
(2.045 ns), and six AXI registers on tap 0, which the tree builder delays
by two balancing buffers to a mean of 2.388 ns against 2.264 to 2.290 ns
on taps 1 to 4 (2.453 ns). ``runs/06_grade_150.rst``, "Clock skew
trace", gives the figures.

The figures below come from run 4 (``runs/04_clean_signoff.rst``), one
``make signoff`` from a clean checkout at PMF_COUNT 4 (859 clock gates
after 748 copies), on the flow of Release 1.0. That flow built the tree
at 133 MHz, clocked each SRAM at the mean arrival of every register,
repaired hold with ``repair_timing -hold`` and had no lead figure in its
clock report. The clock figures are the clock report's, at the slow
corner with the 5% derate, first on the tree stage's database with
parasitics estimated from the placement and then on ``build/final.odb``
extracted with the platform's nominal rules.

=========================  ==========  ===========  ===========  ===========  ===========
Figure (ns)                Target      hr, tree     hr, routed   lr, tree     lr, routed
=========================  ==========  ===========  ===========  ===========  ===========
insertion delay            2.7         2.592        2.397        2.605        2.400
skew, every sink           0.6         0.272        0.269        0.272        0.269
crossing skew              0.5         0.245        0.231        0.233        0.228
registers alone            \-          2.320 to     2.128 to     2.333 to     2.132 to
                                       2.592        2.394        2.605        2.397
SRAM clock pins            \-          2.381 to     2.196 to     2.394 to     2.199 to
                                       2.590        2.397        2.602        2.400
=========================  ==========  ===========  ===========  ===========  ===========

The tree columns come from the clock report on run 4's tree database
(``make clock-report CLOCK_DB=build/8_cts.odb``). In run 3, before the
SRAM clock pins were balanced, the routed layout gave a skew over every
sink of 0.853 ns in hr, with the SRAM clock pins from 1.539 ns.

Release 1.1 (run 5) kept this tree. Its functional ECO added seven logic
cells and no clock cell, and the clock report on its routed database gave
the routed figures of the table again, to the picosecond, in hr and in
lr. Its sign-off run gave the slack of the next table again too, except
setup at the fast corner in hr, which was 2.863 ns.

The whole sign-off run on the same layout, extracted with 12% more
capacitance at the slow corner and 12% less at the fast corner, passed
its clock check in every mode and gave the worst slack below (ns).

=====  ===============  ==============  ===============  ==============
Mode   Setup, slow      Hold, slow      Setup, fast      Hold, fast
=====  ===============  ==============  ===============  ==============
hr     0.170            0.285           2.865            0.071
lr     2.437            0.285           3.100            0.071
shift  1.102            0.285           3.100            0.071
=====  ===============  ==============  ===============  ==============

The worst hr setup path is a carry chain of the partial-sum accumulation
(run record). The SRAM paths were read in an OpenROAD session of their
own on run 4's layout, with the sign-off run's slow-corner parasitics and
the hr constraints. The reads into their registers, which lost the head
start, kept 1.45 ns of setup slack (code store) and 1.35 and 1.23 ns
(sample buffers), against 2.12 and 2.02 ns in run 3. The SRAM inputs
(address, write data and enables) gained the same time and kept at least
0.63 ns, on the write port of partial-sum bank 0, whose clock did not
move. Hold got tighter on those inputs instead. The worst hold path of
the sign-off run, in every mode, is a write data input of sample buffer 1
at the fast corner, with 0.071 ns left after the repair buffers.

The flow's own figures on the way there, with the kit's pattern-rule
extraction from the ECO stage on, were:

============================  ====================  ==============  ==============
Database                      hr setup, slow (ns)   hold (ns)       slew misses
============================  ====================  ==============  ==============
tree, placement estimate      0.059                 0.075           not counted
global route                  -0.115 (TNS -0.194)   0.088           not counted
detailed route, extracted     0.285                 0.020           6
ECO, extracted                0.238                 0.063           0
============================  ====================  ==============  ==============

Global routing ended with no overflow, detailed routing and the ECO's
route with no violation, and the 12 antenna violations left on the
detailed routes were cleared by two rounds of repair. On 8 threads the
stages took 6 minutes for the tree, 14 for global routing, 17 for
detailed routing, 13 for the ECO and 19 for finishing.

The global-route setup miss is the estimate's, which reads worse than the
extracted layout. The six slew misses on the detailed routes were SRAM
inputs on long nets, which the ECO stage's buffers beside the SRAM inputs
cleared.
