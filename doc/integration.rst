Chip integration
================

Rainbowfish-TCR is hardened once, as the flat block ``tcr_top``, and the
die places it twice. The prime and the redundant copy each sit in a bar
between the down-converter to the north and the command decoder to the
south. The two copies are the same cell and share nothing but the supply.
Each gets its own clocks, resets, AXI4-Lite port and scan ports. The
block is 3,371.52 um by 842.94 um, as its abstract gives it.

Place each copy in R0, which keeps the pin sides of the floorplan
document: samples and clocks on the north edge, symbols on the south
edge, the AXI4-Lite port on the west edge and scan on the east edge.
The copies can stand side by side or one above the other. Leave a channel
between them wide enough for the chip's nets to the west and east edges,
and keep the north and south pin windows facing the down-converter and
the decoder of the copy's own channel.

Pins
----

The abstract holds 159 signal pins, on Metal2 on the north and south
edges and on Metal3 on the west and east edges, each 0.2 um wide. The
positions below are measured along the edge from the block's lower left
corner.

=====  =====  =============================  ===============================================
Edge   Pins   Window (um)                    Ports
=====  =====  =============================  ===============================================
north  23     x 1,600.2 to 1,710.1           ``clk_hr``, ``clk_lr``, ``aclk``, ``scan_clk``,
                                             ``clk_sel``, ``rst_n``, ``smp_i[7:0]``,
                                             ``smp_q[7:0]``, ``smp_valid``
south  11     x 1,660.7 to 1,710.6           ``sym_data[7:0]``, ``sym_valid``, ``sym_mark``,
                                             ``sym_ready``
west   107    y 167.1 to 694.2               ``aresetn`` and every ``s_axi_*`` port
east   18     y 190.2 to 670.6               ``scan_in[7:0]``, ``scan_out[7:0]``,
                                             ``scan_en``, ``scan_mode``
=====  =====  =============================  ===============================================

Views
-----

``make views`` writes the hand-off views of the final database and GDS,
``build/final.odb`` and ``build/final.gds``, into ``build/views/``.
``ABSTRACT_ANTENNA=0`` leaves the antenna figures out of the abstract.
Plain ``make`` builds the views too, after the whole flow when the final
database is missing. ``BUILD=FOLDER``
moves the build, and ``FLOW_THREADS`` sets the threads of each session.
``make views-commit`` builds the views and copies the ones that you read
first into ``views/``: the abstract, the nine timing models and the 18
hand-off constraint files. Each of these begins with a line that says that
``make views`` generated it, so the committed copy equals the built one.

=============================  =====================================================
File                           Contents
=============================  =====================================================
``tcr_top.gds``                layout, a copy of ``build/final.gds``
``tcr_top.lef``                abstract with the signal and supply pins
``tcr_top.v``                  netlist without supply pins, fill cells left out
``tcr_top.pg.v``               netlist with ``VDD`` and ``VSS``, fill cells left out
``tcr_top_CORNER.spef``        parasitics at one corner
``tcr_top_MODE_CORNER.lib``    timing model of one mode at one corner
``tcr_top_MODE_CORNER_G.sdc``  constraints of one mode at one corner for grade
                               G, every port delay a number
``tcr_model_MODE.sdc``         constraints from which the mode's models are written
=============================  =====================================================

MODE is ``hr``, ``lr`` or ``shift``, CORNER is ``slow_1p08V_125C``,
``typ_1p20V_25C`` or ``fast_1p32V_m40C``, and G is ``133`` or ``150``. The library in each model file
has the file's name and holds the cell ``tcr_top``.

``flow/views.tcl`` writes the layout, abstract, netlists and parasitics in
one OpenROAD session. ``flow/model_sdc.tcl`` derives the models'
constraints, and ``flow/timing_model.tcl`` writes each model in a session
of its own. ``flow/views_arrival.tcl`` measures the clock arrivals of each
mode at each corner, again in a session of its own, and
``flow/views_sdc.tcl`` writes the hand-off constraints of that mode and
corner from them. Each step runs again only when the content of its inputs
changes, as the flow's stages do. ``make -j6 views`` runs six sessions at
a time. At two threads per session it took 10 minutes on the development
build of Release 2.0, the checks and the model comparison included.

Three checks close the target:

- ``scripts/check_view_sdc.tcl`` reads each hand-off constraint file in a
  fresh session with ``tcr_top.v`` and its own corner's Liberty and
  parasitics. The kit's LEF is read as well, because OpenROAD links a
  netlist only against LEF masters. The check fails on a name that matches
  nothing, on an endpoint that a path reaches which nothing times, on a
  negative worst setup or hold slack, and when no setup or hold path is
  timed at all. ``check_setup`` also lists endpoints that
  ``set_max_delay`` alone bounds and endpoints that only false paths reach.
  These are printed and pass.
- ``scripts/check_view_pins.tcl`` compares the pins of the abstract with
  those of every model, both ways, by name and direction. The supply pins
  are compared by name alone, because the model writer gives ``VDD`` and
  ``VSS`` as plain input pins.
- ``scripts/compare_models.tcl`` compares every model with flat timing of
  the block, as described under `Models against flat timing`_.

Each check, and each model session's refusal, was seen to fail on a bad
input on the run-3 database. An hr constraint file with ``smp_*`` changed
to ``smpx_*`` gave ``port 'smpx_*' not found`` and 17 unconstrained
endpoints, and an lr file without the south output delays gave 10. A
model with ``smp_valid`` renamed gave ``smp_valid is missing`` and a
second fault for the new name, and an abstract with ``sym_valid`` made an
input gave a direction fault. A model session with the hr mux case
analysis swapped stopped with FLW-0073 (46 arcs lacking), and one whose
constraints named a port ``a_clk`` stopped with FLW-0074. Each ended with
a non-zero exit.

Which files serve which grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout, abstract, netlists, parasitics and the nine timing models
serve both grades. The models' arcs do not depend on the periods: the hr
model at the slow corner written with each grade's constraints differs in
one value of 616, by 0.01 ps (run 6's record). Take the constraint files
of your grade, ``*_133.sdc`` for 133 MHz and ``*_150.sdc`` for 150 MHz.
In the 150 MHz files clk_hr runs at 6.666 ns in every mode, aclk at
13.332 ns in hr, and every bound on a crossing or an asynchronous input
is 6.666 ns. lr's own clocks and shift are the same in both.

On the development build of Release 2.0 (run 6's record, attempt 3) the
constraint check found a positive worst setup and hold slack in every
file. The hr figures, setup / hold in ns, each hold figure with the 50 ps
of hold uncertainty:

=======  ===================  ===================  ===================
Grade    ``slow_1p08V_125C``  ``typ_1p20V_25C``    ``fast_1p32V_m40C``
=======  ===================  ===================  ===================
133 MHz  +1.029 / +0.170      +2.393 / +0.106      +2.755 / +0.021
150 MHz  +0.203 / +0.170      +1.751 / +0.106      +2.213 / +0.021
=======  ===================  ===================  ===================

Each file lists 3 endpoints that a bound alone times and, in hr and lr, 8
that only false paths reach, and passes them.
The bounded endpoints are the first synchronizer stages behind ``clk_sel``
(two) and ``rst_n`` (one). The others are the scan inputs of the first
flip-flop of each of the eight chains, which only ``scan_in`` reaches.

Corners and parasitics
~~~~~~~~~~~~~~~~~~~~~~

===================  ============================  =============================  ===========
Corner               Cell Liberty                  SRAM Liberty                   Capacitance
===================  ============================  =============================  ===========
``slow_1p08V_125C``  ``sg13g2_stdcell_slow_*``     ``*_slow_1p08V_125C``          x 1.12
``typ_1p20V_25C``    ``sg13g2_stdcell_typ_*``      ``*_typ_1p20V_25C``            x 1.00
``fast_1p32V_m40C``  ``sg13g2_stdcell_fast_*``     ``*_fast_1p32V_m55C``          x 0.88
===================  ============================  =============================  ===========

The parasitics are extracted once by OpenRCX with the flow's rules for the
kit (``IHP_rcx_patterns.rules``), which are nominal only. The slow and fast
files are the same extraction with every capacitance scaled in the
``*C_UNIT`` line, by the factors that the sign-off timing uses. Resistance
is not scaled. On the development build of Release 2.0 the slow file was
byte-identical to the one that sign-off extracted for its own timing,
apart from its date line, so you read the same parasitics as sign-off.

The hand-off check and the clock arrivals behind the hand-off constraints
time the cells with the Liberty that sign-off reads: the copy in the
flow's IHP platform (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, cell
revision 0.1.3), and the kit's SRAM Liberty where that copy has none. The
kit's ``libs.ref`` holds cell revision 0.1.4, whose delay tables are the
same but which gives each input pin a range of capacitance. The timer
loads late paths with the top of the range and early paths with the
bottom, so with 0.1.4 launch and data paths are slower and capture clocks
faster. That is why Release 1.1's check timed the hr worst path at
+0.017 ns against sign-off's +0.170 ns, with parasitics identical to
sign-off's. If you time the block with the kit's 0.1.4, expect its
internal paths up to about 0.23 ns slower at the slow corner than
sign-off found them, and hold up to about 0.04 ns tighter at the fast
corner (run 6's record). The timing models were written with the kit's
0.1.4 and compared with flat timing on the same Liberty.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` with only its own corner
loaded. With several corners in one session, every model would get the
slow corner's clock-to-output delays and hide hold misses at the chip.
``flow/timing_model.tcl`` reads the cell and SRAM Liberty of its own corner
alone, and every model agrees with a flat session of its own corner to
0.1 ps (see `Models against flat timing`_). The models of one mode at the three corners can be read together, one per
corner. Models of different modes hold different arcs, so read one mode
at a time.

A model's constraints, ``tcr_model_MODE.sdc``, hold the clocks, the
uncertainties and the case analysis at the head of the mode's file in
``constraints/``, and in shift the disabled functional inputs of the two
test muxes. They set every clock propagated and leave out these parts of
the mode's constraints:

- ``clk_core``. ``write_timing_model`` drops every arc of a clock defined
  on an inner pin, so with ``clk_core`` defined at the glitch-free mux the
  ``smp_*`` and ``sym_*`` ports got no arc at all. Without it, the input
  clock that the case analysis passes through the mux reaches the
  registers, so these arcs are on ``clk_hr`` in hr and on ``clk_lr`` in lr.
- ``set_driving_cell``. The outside driver would be counted into every arc.
- The port delays, loads and derates, which ``write_timing_model`` sets
  aside anyway.
- The exceptions, so the asynchronous inputs and, in hr and lr, the scan
  ports have arcs as well (see below).

A model holds setup and hold arcs for the inputs, clock-to-output arcs for
the outputs, and minimum and maximum clock tree paths for each clock that
reaches a register. The arcs include the insertion delay. They carry no
derate, no uncertainty and no exception, and your constraints must apply
all three. The arc counts are the same at every corner:

=====  =====  ==============================================================
Mode   Arcs   By clock
=====  =====  ==============================================================
hr     255    76 on ``clk_hr``, 165 on ``aclk``, 4 on ``clk_lr``, 10 clock tree paths
lr     255    76 on ``clk_lr``, 165 on ``aclk``, 4 on ``clk_hr``, 10 clock tree paths
shift  253    235 on ``scan_clk``, 4 on ``clk_hr``, 4 on ``clk_lr``, 10 clock tree paths
=====  =====  ==============================================================

The clock tree paths give the insertion delay from each clock pin to the
registers, without derates. These are the rising-edge figures of the
committed models (run 6, Release 2.0) in ns, minimum to maximum:

=====  ============  ===============  ===============  ===============
Mode   Clock         slow             typ              fast
=====  ============  ===============  ===============  ===============
hr     ``clk_hr``    0.204 to 2.317   0.130 to 1.474   0.091 to 1.009
lr     ``clk_lr``    0.210 to 2.299   0.134 to 1.464   0.094 to 1.002
hr/lr  ``aclk``      1.989 to 2.289   1.262 to 1.459   0.866 to 1.002
shift  ``scan_clk``  1.909 to 2.347   1.201 to 1.488   0.817 to 1.021
=====  ============  ===============  ===============  ===============

The minimum of the selected clock belongs to the glitch-free mux's own
flip-flops next to the pin, and the maximum to the registers behind the
tree. The clock that the mode does not select reaches only its side of the
mux, 0.22 ns at most at slow.

A model session fails when the parasitics or the model's constraints name
something that the database lacks, and when a port lacks an arc that its
mode gives it. Every port of these groups is checked:

=====  =====================================  ============
Mode   Ports                                  Clock
=====  =====================================  ============
hr     ``smp_*``, ``sym_*``                   ``clk_hr``
hr     ``s_axi_*``                            ``aclk``
lr     ``smp_*``, ``sym_*``                   ``clk_lr``
lr     ``s_axi_*``                            ``aclk``
shift  ``scan_in``, ``scan_out``, ``smp_*``,  ``scan_clk``
       ``sym_*``, ``s_axi_*``
=====  =====================================  ============

An input needs a setup and a hold arc, and an output a clock-to-output
arc. A port that the netlist leaves open or ties to a constant has no arc
in any mode: bits 1 and 0 of both AXI addresses and bit 0 of both
responses. ``scan_clk``, ``scan_en`` and ``scan_mode`` have no arc in hr
and lr, ``aclk``, ``scan_en`` and ``scan_mode`` none in shift, and ``VDD``
and ``VSS`` none in any mode.

Asynchronous inputs and scan ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Because the models leave out the exceptions, these ports carry arcs that
your constraints must override as the block's constraints do:

=====  ==========================  ====================================  ==================================
Mode   Port                        Arcs in the model                     Treatment at the chip
=====  ==========================  ====================================  ==================================
hr     ``clk_sel``                 ``clk_hr``, ``clk_lr``                bound to one period, no hold check
hr     ``rst_n``                   ``aclk``, ``clk_hr``                  bound to one period, no hold check
hr     ``aresetn``                 ``aclk``, ``clk_hr``, ``clk_lr``      bound to one period, no hold check
hr     ``scan_in``, ``scan_out``   ``clk_hr``                            false path
hr     ``scan_en``, ``scan_mode``  none                                  held at 0
lr     ``clk_sel``                 ``clk_hr``, ``clk_lr``                bound to one period, no hold check
lr     ``rst_n``                   ``aclk``, ``clk_lr``                  bound to one period, no hold check
lr     ``aresetn``                 ``aclk``, ``clk_hr``, ``clk_lr``      bound to one period, no hold check
lr     ``scan_in``, ``scan_out``   ``clk_lr``                            false path
lr     ``scan_en``, ``scan_mode``  none                                  held at 0
shift  ``clk_sel``                 ``clk_hr``, ``clk_lr``                bound to one period, no hold check
shift  ``rst_n``                   ``scan_clk``                          bound to one period, no hold check
shift  ``aresetn``                 ``scan_clk``, ``clk_hr``, ``clk_lr``  bound to one period, no hold check
shift  ``scan_in``, ``scan_out``   ``scan_clk``                          10.0 ns budget, as every data port
shift  ``scan_en``, ``scan_mode``  none                                  held at 1
=====  ==========================  ====================================  ==================================

Bound an asynchronous input to one clk_hr period, ``set_max_delay 7.518
-ignore_clock_latency`` at 133 MHz and ``set_max_delay 6.666
-ignore_clock_latency`` at 150 MHz, with ``set_false_path -hold``, so that the setup and
hold arcs of its synchronizers and clears are never taken as a synchronous
interface. In hr and lr the chain ports carry nothing while ``scan_en`` is
low, and the shift models time them.

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views`` compares every model with flat timing of the block at the
same mode and corner (``make compare-models`` runs this step alone).
``scripts/arc_figures.tcl`` runs twice for each mode and corner, each time
in a session that loads that corner alone. One session times ``tcr_top.v``
with the corner's SPEF and ``tcr_model_MODE.sdc``. The other times the
model as the only cell of a shell netlist, with the same clocks and the
case analysis on ports. In both, every data input gets a zero input delay
and every output a zero output delay on each clock, the uncertainty is
zero and the clocks are asynchronous to each other, so that each port is
timed against each clock alone. ``scripts/compare_models.tcl`` then
compares the two for every arc of the model and writes
``build/reports/compare_models.txt``.

====================  ===============================================================
Arc                   Figure in both sessions
====================  ===============================================================
setup                 data delay from the pin, less the clock delay to the register,
                      plus its setup time, at the worst register
hold                  clock delay less data delay, plus the hold time, at the worst
                      register
clock to output       delay from the clock edge at the pin to the output, latest path,
                      and separately the earliest path
clock tree path       earliest and latest clock arrival at the clock pins of
                      registers, latches and SRAMs
====================  ===============================================================

The timer does not use a model's clock tree paths, so the model's figure
is the table's value added to the clock's arrival at the model's pin. Each
arc is compared under three sets of conditions: ideal (a step at every
input and no outside load, as the model was written), loaded (20 fF at
every output) and driven (the same load and ``sg13g2_buf_4`` driving
every input, clocks included).

The check fails when any difference exceeds its bound. The bounds follow
from what the model leaves out:

- Rounding. The model gives each figure to 0.01 ps and each pin's
  capacitance to 0.1 fF, which the timer adds to the load of an output.
  Under ideal conditions the two sessions must therefore agree to within
  0.015 ps plus 0.05 fF times the steepest slope of the model's load
  tables: 0.08 ps at slow, 0.06 ps at typ and 0.04 ps at fast.
- The output net. A model's clock-to-output table is the driving cell's own
  table along its load axis, so an outside load charges the block's wire
  from the port buffer to the pin as if it had no resistance. The bound
  adds the net's resistance (the sum over its wires in the SPEF, at most
  463 ohm) times the 20 fF load, at most 9.3 ps.
- The transition at the pins. Setup and hold arcs are single numbers and
  the clock-to-output tables have no transition axis, so the model takes
  every input and clock pin as a step. A ramp with a 20-80% transition t
  runs for 0.83 t beyond its 50% point, and the stage behind the pin
  switches no later than for a step at the ramp's end and no earlier than
  for one at its start. The bound adds 0.83 t at the data pin and at the
  clock pin for a setup or hold arc, and at the clock pin alone for a
  clock-to-output arc or a clock tree path. t is the transition that
  ``sg13g2_buf_4`` gives at each pin in the flat session.
- The earliest clock-to-output path. Liberty holds one delay table for
  each output edge, so the model's latest delay also serves as its
  earliest. The block's hold constraints keep every output change after
  the mean clock arrival at the registers, so the model can overstate the
  earliest delay by at most its own figure less that mean.
- Derates. The model carries none, and your timer applies its cell derate
  to the model's clock-to-output arcs as to any cell delay, which equals
  flat timing. Setup and hold arcs are timing checks and take no cell
  derate, while flat timing derates the block's data path late and its
  clock path early. With 5% derates a model's setup or hold arc is
  therefore up to 5% of data delay plus clock delay more optimistic than
  flat timing. The comparison runs without derates and reports that
  amount, which you must add as margin on the block's input paths.

These are the worst differences, model less flat, in ns, from run 6's
database (Release 2.0, ``build/reports/compare_models.txt``). Under ideal
conditions no difference exceeded 0.1 ps in any class except the earliest
clock-to-output path.

=====  =======  ============  ==============  ==============  ==============  ==============  ==============  =========
Mode   Corner   Loaded clock  Driven setup    Driven hold     Driven clock    Driven clock    Earliest clock  Derates
                to output                                     to output       tree path       to output       on checks
=====  =======  ============  ==============  ==============  ==============  ==============  ==============  =========
hr     slow     -0.0055       -0.0490         0.0445          -0.0408         -0.0369         0.0878          0.210
hr     typ      -0.0054       -0.0197         0.0169          -0.0243         -0.0195         0.0618          0.131
hr     fast     -0.0052       -0.0059         -0.0055         -0.0145         -0.0093         0.0473          0.088
lr     slow     -0.0055       -0.0490         0.0445          -0.0421         -0.0366         0.1023          0.210
lr     typ      -0.0054       -0.0197         0.0169          -0.0246         -0.0192         0.0692          0.131
lr     fast     -0.0052       -0.0060         -0.0055         -0.0144         -0.0095         0.0505          0.088
shift  slow     -0.0055       -0.0525         0.0495          -0.0300         -0.0369         0.0837          0.350
shift  typ      -0.0054       -0.0218         0.0206          -0.0192         -0.0195         0.0590          0.215
shift  fast     -0.0052       -0.0060         -0.0052         -0.0127         -0.0095         0.0450          0.138
=====  =======  ============  ==============  ==============  ==============  ==============  ==============  =========

The bound of each of those arcs was, in hr at slow and fast: loaded
clock to output 0.0090 and 0.0115, driven setup and hold 0.179 and 0.061,
driven clock to output 0.052 and 0.030, driven clock tree path 0.046 and
0.020, and earliest clock to output 0.80 and 0.34. The last column is 5%
of data plus clock delay of the worst setup or hold arc
(``s_axi_awvalid`` in hr and lr, ``aresetn`` in shift). For hold at a chip register behind an
output, allow the earliest change to come up to the "Earliest clock to
output" figure before the model's delay. No change comes before the mean
clock arrival at the block's registers.

Each new check was seen to fail on a bad input. A copy of
``tcr_top_hr_fast_1p32V_m40C.sdc`` with the north input minimum delay set
to -1.0 ns gave ``hold slack is -1.627 ns`` and ``FAIL``. A copy of the hr
fast model with the rising setup arc of ``smp_valid`` moved by 5 ps, timed
in a model session and compared with the flat figures, failed on that arc
under ideal and loaded conditions (difference 0.0050 ns against a bound of
0.00004 ns). Under driven conditions the 5 ps stayed within the bound,
which is why the ideal comparison is the one that proves the model.

Modes and constraints
---------------------

Each ``tcr_top_MODE_CORNER.sdc`` is the mode's file in ``constraints/``
with ``constraints/tcr_common.sdc`` written in where the mode file sources
it. Read the file of the corner that you time. They source no file and call no
procedure, and serve a flat timing run of the block from ``tcr_top.v`` and
the SPEF. The constraints document gives the reasons for every clock, case
analysis and exception.

=========  ===============================  ======================================
Mode       ``clk_core`` from                Held by case analysis
=========  ===============================  ======================================
hr         ``clk_hr``, 7.518 or 6.666 ns    ``scan_mode``, ``scan_en`` at 0,
                                            mux enables on the high-rate input
lr         ``clk_lr``, 10.0 ns              ``scan_mode``, ``scan_en`` at 0,
                                            mux enables on the low-rate input
shift      ``scan_clk``, 40.0 ns            ``scan_mode``, ``scan_en`` at 1
=========  ===============================  ======================================

In ``constraints/``, each port delay counts from a reference register that
``at_mean_arrival``, a procedure of the sign-off command, picks next to the
mean clock arrival at the block's registers. In the hand-off files every
port delay is a plain number against its clock instead. An input's number
is its budget plus the clock's mean arrival, and an output's number its
budget less the mean arrival. The procedure also propagated every clock,
which a ``set_propagated_clock`` command now does. The numbers come from
the clock arrivals at the file's own corner, and each group of delays is
headed by a comment with that arrival.

These are the mean clock arrivals at the block's registers on run 6's
database (Release 2.0), in ns, each measured in a session of its own corner
as sign-off does (``build/reports/view_arrival_*``). They are the same
for both grades' files:

=====  ============  =====  =====  =====
Mode   Clock         slow   typ    fast
=====  ============  =====  =====  =====
hr     ``clk_core``  2.211  1.395  0.944
hr     ``aclk``      2.243  1.423  0.973
lr     ``clk_core``  2.191  1.383  0.937
lr     ``aclk``      2.243  1.423  0.973
shift  ``scan_clk``  2.216  1.394  0.949
=====  ============  =====  =====  =====

``clk_core`` is defined at the output of the glitch-free mux, and the
timer adds its arrival there to every port delay on ``clk_core``. The
numbers on ``clk_core`` therefore hold the mean arrival less that arrival:
1.816 ns at slow, 1.151 ns at typ and 0.781 ns at fast in hr, and within
1 ps of those in lr. A file with the slow corner's numbers, read at the
fast corner, would set every input minimum delay about 1.04 ns late and so
pass hold paths that miss.

With a reference register, the timer took that register's late arrival
for ``-max`` and its early arrival for ``-min``, while the plain numbers
count from the mean itself. In hr at the slow corner on the run-3
database, a port path timed
with ``tcr_top_hr.sdc`` therefore had 0.11 ns to 0.16 ns more slack than
with ``constraints/tcr_hr.sdc`` at an input, and as much less at an
output.

Timing both copies flat
~~~~~~~~~~~~~~~~~~~~~~~

``make chip-read`` times the two copies as the die holds them, in
OpenSTA. ``scripts/chip_read.tcl`` writes a chip netlist with two
instances of ``tcr_top``, ``u_p`` and ``u_r``, and brings each block port
out as a chip port ``p_PORT`` or ``r_PORT``. It reads ``tcr_top.v`` under
both and each hand-off constraint file, which ``scripts/chip_sdc.py``
repeats for each copy with its ports, pins and clocks renamed. Each of
the 18 files is timed three ways: the block alone, as the hand-off check
does; the chip with one SPEF of both copies; and the chip with the
block's SPEF read once for each copy.

Do not read the block's SPEF with ``read_spef -path`` alone. OpenSTA then
keeps each port net's parasitics on the copy's own net below the chip
net. A net that is driven from outside the block, every input and clock
included, is timed without the block's share of its wire, and an output
net's parasitics end at the block pin. ``report_parasitic_annotation``
lists 310 drivers as partly annotated. On run 6's views, against the
block alone, that gave port paths up to 0.208 ns more setup slack
(``sym_ready`` in hr at slow, whose wire in the block carries 78 fF) and
up to 0.085 ns less hold slack (``smp_q[2]`` in shift at slow), and
internal paths up to 3.8 ps more setup slack through the clock port nets.

Put each port net's share inside the block into the chip's own parasitics
of that net instead. ``scripts/chip_spef.py`` does this for the chip of
the check, whose ports sit at the block pins: it writes both copies'
nets into one SPEF under ``u_p/`` and ``u_r/``, and names every net that
reaches a block port after the chip net. Coupling capacitors at cell
pins of a port net are written grounded at the pin, because OpenSTA drops
them there when the pin's own net is the copy's net (0.83 fF on
``sym_ready``, 1.3 ps) and grounds coupling capacitors in any case. With
that SPEF every net with loads was annotated, and both copies gave the
block-alone worst setup and hold slack of internal and port paths to
0.1 ps, with the block alone's timed endpoints (19,986 setup and 19,959
hold in hr and lr, 20,125 and 18,098 in shift), in all 18 files
(runs/06_grade_150.rst, "Chip-level read").
Your chip extraction must join its part of each port net to the block's
in the same way.

Clocks and port budgets
-----------------------

The chip supplies every clock at the block's north pins. ``clk_hr`` and
``clk_lr`` are asynchronous to each other, and ``aclk`` must be half the
selected clock, edge-aligned with it at the pins. Figures in brackets
are the 150 MHz grade's.

============  ============  ============  ==========================================
Clock         hr (ns)       lr (ns)       shift (ns)
============  ============  ============  ==========================================
``clk_hr``    7.518         7.518         7.518
              (6.666)       (6.666)       (6.666)
``clk_lr``    10.0          10.0          10.0
``aclk``      15.036        20.0          40.0
              (13.332)
``scan_clk``  \-            \-            40.0
============  ============  ============  ==========================================

The budgets below are the time that the chip may take outside the block.
They count from the mean clock arrival at the block's registers, and the
block's insertion delay is not charged to them. The chip's tree must
therefore balance its own registers against the block's, using the clock
tree paths of the models. Every minimum is 0 ns. An input must therefore
not change before that mean arrival, and an output changes no earlier
than it, so the chip's path from an output must cover the hold time of
the register that takes it. Each input is assumed to be driven by
``sg13g2_buf_4`` or stronger, and each output to drive at most 20 fF.

=========================================  ========  =========  =========  =========
Ports                                      Clock     hr (ns)    lr (ns)    shift (ns)
=========================================  ========  =========  =========  =========
``smp_*``, ``sym_ready`` in                clk_core  3.4        4.5        10.0
``sym_data``, ``sym_mark``, ``sym_valid``  clk_core  3.0        4.0        10.0
``s_axi_*`` in and out                     aclk      7.5        10.0       10.0
``scan_in``, ``scan_out``                  scan_clk  \-         \-         10.0
=========================================  ========  =========  =========  =========

``clk_sel``, ``rst_n`` and ``aresetn`` are asynchronous. The block's SDC
bounds each of them to one clk_hr period from its pin (7.518 ns, or
6.666 ns in the 150 MHz grade) and checks no hold, and the chip's SDC
should do the same.

Integration rules
-----------------

The interface document states these rules in full. In short:

- Before a planned ``clk_sel`` change, the command decoder holds
  ``sym_ready`` low until both its own clock and ``clk_core`` have
  switched (STATUS.MODE_LR shows the new mode).
- A failed clock must be held static, high or low, from before
  ``clk_sel`` moves away from it until the switch has completed.
- ``aclk`` must be half the selected clock and edge-aligned with it at
  the pins in steady state.
- ``scan_mode`` and ``scan_en`` must be held low in functional use.
- ``rst_n`` must be held low for at least four ``aclk`` cycles.
- The command decoder must accept that ``sym_valid`` falls when the core
  enters reset, even while a beat is offered.
- Samples may be offered at most once every 8 ``clk_core`` cycles.

Supply and layers
-----------------

The block's supply pins are its TopMetal1 straps, which run north to
south over the whole height of the block, 3 um wide. VDD and VSS
alternate 30 um apart, and each net has a strap every 60 um (55 of VDD
and 56 of VSS on this layout). Join them from TopMetal2 with TopVia2
onto the straps. The Metal1 rails, the Metal5 straps across the logic
band and the Metal5 straps over the SRAMs join the TopMetal1 straps inside
the block.

Signals are routed on Metal2 to Metal5 inside the block. The signal pins
lie on the outline, on Metal2 on the north and south edges and on Metal3
on the west and east edges. The abstract blocks Metal1 to TopMetal1 over
the whole outline. TopMetal2 belongs to the chip and the block draws
nothing on it. You can route on TopMetal2 anywhere over the block.

The block's limit of 2.5% static IR drop per rail covers the drop from
its TopMetal1 pins to its cells. The chip's own drop to those pins adds
to it, and the chip's grid must keep the sum within the chip's budget.

Antennas
--------

Each signal pin of the abstract carries the antenna figures of the block's
side of its net, under the kit's one gate-oxide model (``ANTENNAMODEL
OXIDE1``). An input pin gives the gate area of the cells that its net
reaches inside the block, and an output pin the diffusion area of the cell
that drives it. Where the block's router placed a diode
(``sg13g2_antennanp``) on an input net, the pin gives its diffusion area as
well. The figures are sums of the kit's cell LEF over the cell pins of each
port net in the routed DEF. No port net reaches an SRAM pin or another port.

======================  =====  ====================  =============  ===========
Pins                    Count  Cells reached         Area (um2)     Total (um2)
======================  =====  ====================  =============  ===========
inputs                  93     one ``sg13g2_buf_4``  gate 0.3146    29.2578
``aclk``                1      one ``sg13g2_buf_8``  gate 0.7254    0.7254
``clk_hr``, ``clk_lr``  2      two ``sg13g2_buf_8``  gate 1.4508    2.9016
inputs                  4      none                  gate 0         0
outputs                 57     ``sg13g2_buf_4``      diff. 1.4136   80.5752
outputs                 2      ``sg13g2_tielo``      diff. 0.2992   0.5984
======================  =====  ====================  =============  ===========

``rst_n``, ``scan_mode`` and ``sym_ready`` also give 2.0154 um2 of diode
diffusion. The four inputs without cells are bits 1 and 0 of both AXI
addresses, which the netlist leaves open, and the two tie outputs are bit 0
of both responses.

Your router's antenna check now counts your wire on each port net against
the block's gate, and credits the block's driver on each output net and
the block's diode on the three inputs above. OpenROAD's ``check_antennas``
and ``repair_antennas`` read ``ANTENNAGATEAREA`` under the default model and
``ANTENNADIFFAREA``, whatever layer the line names. You therefore need a
diode only where that check reports a violation, not on every chip net
that enters the block. In a test top with 1,000 um of Metal2 on
``smp_i[0]``, ``check_antennas`` reported a cumulative area ratio of 635
against the limit of 200, and none with Release 2.0's abstract. The same
wire on ``rst_n`` passed against the limit of 40,308 that its diode gives.

The abstract gives no figure for the block's own metal on a port net
(``ANTENNAPARTIALMETALAREA`` or ``ANTENNAMAXAREACAR``), and OpenROAD's check
would not read one. Your check therefore counts only your metal against the
block's gate. The block's route on a port net is about 32 um long at the
median and up to 1.7 mm (``scan_mode``). Inside the block, a stricter copy
of the kit's antenna deck, which credits only diodes over 0.16 um2, found no
violation on run 6's GDS (runs/06_grade_150.rst), but that covered the
block's metal alone. Run the kit's antenna deck on the chip's GDS, which
sees both sides of every port net.

``make views`` adds the figures with ``scripts/abstract_antenna.py``, which
fails on a port without a net, on a cell or pin that the kit's LEF lacks,
and on a cell pin without its figure. ``make check-abstract-antenna`` fails
when a signal pin of the abstract lacks its figure. It failed on every one
of the 159 pins of Release 2.0's abstract and passed on the annotated one.

Power and static drop
---------------------

The sign-off power figures are 74.9 mW at 133 MHz and 84.5 mW at
150 MHz, at the slow corner in hr (run 6, Release 2.0). At 133 MHz that
is 30.0 mW in the clock network, 38.4 mW in the registers, 4.1 mW in the
logic and 2.4 mW in the SRAMs, with 13 uW of leakage; at 150 MHz 33.9,
43.3, 4.6 and 2.7 mW. The activity comes from the testbench's workload
run, which sweeps Doppler hypotheses over stored sample blocks at the
stated throughput, simulated without cell delays, so glitch power is left
out. Treat the figures as estimates for the chip's supply budget.

The sign-off ``ir`` check feeds the grid as ideal supplies at the block's
TopMetal1 pin shapes (165 of VDD and 168 of VSS) and found 0.81 mV of
static drop on the worst rail at the 133 MHz power (0.068% of 1.2 V) and
0.92 mV at the 150 MHz power (0.076%), in run 6. Of the specification's
2.5% per rail (30 mV), the block therefore takes less than 1 mV and
leaves 29.1 mV, about 97%, to the chip's grid between its bumps and the
block's TopMetal1 pins. That figure assumes that every TopMetal1 strap is
fed along its length from TopMetal2, as the chip's grid must do.

Scan
----

In shift, ``scan_mode`` and ``scan_en`` are held at 1 and ``scan_clk``
drives both trees through the test muxes. The eight chains are stitched
by placement and are 1,029 flip-flops long, the last one 1,028 (8,231
scan flip-flops in all, 43 kept out: the glitch-free mux and the first
synchronizer stages). Two lock-up latches (``sg13g2_dllrq_1``) sit in
chain 4 where it passes between the ``clk_core`` and ``aclk`` trees.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]`` on the east edge.
Shift at 40 ns with the 10 ns port budget of every data port. The scan
shift simulation of the project flushes a pattern through all eight
chains of the final netlist.

What was not checked on the block
---------------------------------

- The kit's density rules. Metal fill is the chip's, so the block's GDS
  holds no fill and the sign-off DRC runs without the density deck.
- No chip has read the abstract or the models. The models were compared
  with flat timing of the block alone, with zero port delays, and without
  derates. The netlist, the SPEF and the hand-off constraints were read
  in a chip of two copies (``make chip-read``), with the chip's ports at
  the block pins and no chip wiring.
- The block's own drop assumes ideal supplies at its TopMetal1 pins, so
  the chip's drop to those pins is not in it.

Status
------

The views in ``views/`` are Release 3.1's, from run 9's layout
(runs/09_release_3_1.rst), which is a full build and not an ECO. The
outline, the pins and the grid are those of Release 2.0 and 3.0, and the
abstract differs from Release 3.0's only in the order of two antenna
lines of one pin. The timing models and hand-off constraint files are
new. The committed text
views equal the ones that make views built at 8 flow threads, which the
sign-off ``rebuilt`` check of each configuration confirms (28 of 28
items). The files that that build wrote, in bytes:

==================================  ===========  ==============================
File                                Size         Committed
==================================  ===========  ==============================
``tcr_top.gds``                     57,672,040   no (build only)
``tcr_top.lef``                     48,380       yes
``tcr_top.v``                       6,927,239    no
``tcr_top.pg.v``                    8,446,324    no
``tcr_top_CORNER.spef``             46,112,832   no, one per corner
                                    to 835
``tcr_top_MODE_CORNER.lib``         118,012 to   yes, nine
                                    118,650
``tcr_top_MODE_CORNER_G.sdc``       3,564 to     yes, eighteen
                                    4,077
``tcr_model_MODE.sdc``              663 to 725   no
==================================  ===========  ==============================

Figures in this document that name run 6 are Release 2.0's and were not
measured again on Release 3.1's views. Each of the 18 hand-off constraint
files passed its check on Release 3.1's netlist, and the nine models
agree with flat timing of that netlist, in the ``make views`` of run 9.

The netlists, the SPEF and the GDS are rebuilt from the committed files by
``make views``. The views of Release 2.0 and 2.1 are at commit 4d920a2.

Release 1.1's views came from run 5, which rebuilt Release 1.0's layout
and made the STATE change on it as a functional ECO; its timing models
moved from Release 1.0's by at most 36 ps.
