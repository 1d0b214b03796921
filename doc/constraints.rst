Timing constraints
==================

The block is timed in three modes, each with its own SDC file under
``constraints/``. All three are read on the same layout. The high-rate
mode is the main one, and the flow places and repairs the design with it.

=========  ==============================  ============================================
Mode       File                            Use
=========  ==============================  ============================================
``hr``     ``constraints/tcr_hr.sdc``      high-rate mode, ``clk_core`` from ``clk_hr``
``lr``     ``constraints/tcr_lr.sdc``      low-rate mode, ``clk_core`` from ``clk_lr``
``shift``  ``constraints/tcr_shift.sdc``   scan shift, ``scan_clk`` on both trees
=========  ==============================  ============================================

Each mode file defines its clocks and case analysis, then sources
``constraints/tcr_common.sdc``, which holds the outside driver and load,
the derates and the design rules of every mode. The mode file then
sets the port budgets and the exceptions, so that every exception stands in
the file of its mode with its reason beside it.

Speed grades
------------

The same three files serve both speed grades of the specification. Each
reads its grade from the environment, and every exception and case
analysis of both grades comes from the same lines, so the grades cannot
drift apart and only their numbers differ.

==================  =============  ====================  =======================
Variable            Read in        ``signoff/tcr.toml``  ``signoff/tcr150.toml``
                                   (ns)                  (ns)
==================  =============  ====================  =======================
``CLK_HR_PERIOD``   hr, lr, shift  7.518                 6.666
``ACLK_PERIOD``     hr             15.036                13.332
``CROSSING_BOUND``  hr, lr, shift  7.518                 6.666
==================  =============  ====================  =======================

``CROSSING_BOUND`` is the value of every ``set_max_delay`` (see
"Exceptions"). The values stand in the ``vars`` of each ``[[mode]]``
table of the grade's sign-off configuration, and the sign-off command
sets them as Tcl and environment variables in every session of that mode.
Both configurations include ``signoff/tcr_block.toml``, which holds what
they share (files, macros, crossings, allowed items, inserted scan ports
and the planted fault), beside their own locked limits
(``signoff/tcr.limits.toml`` and ``signoff/tcr150.limits.toml``). The
150 MHz configuration also names ``designs/tcr150.json``, which is
``design.json`` with ``clk_hr`` at 6.666 ns and ``aclk`` at 13.332 ns.

The files derive the setup uncertainty of ``clk_hr``, and in hr of
``clk_core`` and ``aclk``, as 3% of the period rounded up to the
picosecond (``ceil(30 * period) / 1000``). That gives 0.226 and 0.452 ns
at 133 MHz and 0.200 and 0.400 ns at 150 MHz. The clocks that do not
change with the grade keep their uncertainty as a number.

The flow meets one grade at a time. The Makefile takes the hr variables
of ``signoff/$(FLOW_GRADE).toml`` through ``flow/grade.py`` and exports
them to every stage. ``FLOW_GRADE`` is ``tcr150`` unless you set it, so
placement, the clock tree and repair work at 150 MHz, the harder grade,
and ``make FLOW_GRADE=tcr`` builds at 133 MHz. The variables are part of
every stage's stamp, so a change of grade reruns every stage from
synthesis on. To read a mode file in an OpenROAD session of your own,
set its variables first (``CLK_HR_PERIOD=6.666 ACLK_PERIOD=13.332
CROSSING_BOUND=6.666`` for the 150 MHz grade). A file read without them
stops with a Tcl error, so no session falls back on a grade by default.

Clocks
------

Setup uncertainty is 3% of each period and hold uncertainty is 0.05 ns
in every mode. Periods and uncertainties are in ns. Where a cell gives
two figures, the first is the 133 MHz grade's and the second the
150 MHz grade's.

============  ======================  ===============  =============  =============  ============================
Clock         Defined at              hr               lr             shift          Setup uncertainty
============  ======================  ===============  =============  =============  ============================
``clk_hr``    port ``clk_hr``         7.518 / 6.666    7.518 / 6.666  7.518 / 6.666  0.226 / 0.200
``clk_lr``    port ``clk_lr``         10.0             10.0           10.0           0.300
``clk_core``  glitch-free mux output  7.518 / 6.666    10.0           \-             as its master
``aclk``      port ``aclk``           15.036 / 13.332  20.0           40.0           0.452 / 0.400 in hr,
                                                                                     0.600 in lr, 1.200 in shift
``scan_clk``  port ``scan_clk``       \-               \-             40.0           1.200
============  ======================  ===============  =============  =============  ============================

``clk_core`` is a generated clock on the output of the glitch-free mux's OR
cell (``u_clk_ctrl.u_gfmux.u_merge.u_cell/X``), with ``clk_hr`` as its
master in hr and ``clk_lr`` in lr. It is declared ``-combinational``, so
that the timer follows only the clock through the AND cell and never
traces the latency through the enable flip-flops. The scan test mux
behind it passes it on while ``scan_mode`` is low.

``aclk`` is a clock of its own on its port. Because every clock created in
one SDC has one time base, the timer relates ``aclk`` to ``clk_core``
and times the register crossing between them as single-cycle paths at
the faster clock's period, which is the ``clk_core`` period (7.518 or
6.666 ns in hr, 10.0 ns in lr). There is no multicycle path on the
crossing. ``aclk`` and ``clk_core`` are edge-aligned at their pins, and
the clock tree must keep their registers within 0.5 ns of each other.

In shift mode ``scan_clk`` reaches every register through the two test
muxes. ``clk_hr`` and ``clk_lr`` still run the glitch-free mux, whose
output the test mux leaves out. ``aclk`` is declared at 40 ns, the rate
the limits give every other clock in shift, although it reaches no
register there.

Case analysis
-------------

=========  ==========================================  ================================================
Mode       Held                                        Reason
=========  ==========================================  ================================================
hr, lr     ``scan_mode`` = 0, ``scan_en`` = 0          functional use holds both low
hr         ``u_hr.enable`` = 1, ``u_lr.enable`` = 0    the mux has settled on ``clk_hr``
lr         ``u_hr.enable`` = 0, ``u_lr.enable`` = 1    the mux has settled on ``clk_lr``
shift      ``scan_mode`` = 1, ``scan_en`` = 1          scan_clk on both trees, every chain in shift
=========  ==========================================  ================================================

The enables are the Q pins of the two enable flip-flops in
``u_clk_ctrl.u_gfmux``. Holding them, rather than ``clk_sel``, leaves the
select synchronizers timed. The resets are held in no mode.

Outside drivers, loads and derates
----------------------------------

Every input is driven by ``sg13g2_buf_4`` and every output drives 20 fF.
Cells and nets are derated by 5% early and late. The maximum fanout is 8
and the maximum transition is the Liberty default of 2.5074 ns, both taken
from the kit's Liberty.

Port budgets
------------

Port delays count from the mean clock arrival at the registers.
``at_mean_arrival`` from ``/opt/signoff/sdc.tcl`` gives the reference pin
once the clock tree is built, and the plain clock before that. Every
minimum delay is 0 ns.

==========================================  ========  ==============  ==============  ==============
Ports                                       Clock     hr (ns)         lr (ns)         shift (ns)
==========================================  ========  ==============  ==============  ==============
``smp_*``, ``sym_ready`` in                 clk_core  3.4             4.5             10.0
``sym_data``, ``sym_mark``, ``sym_valid``   clk_core  3.0             4.0             10.0
``s_axi_*`` in and out                      aclk      7.5             10.0            10.0
``scan_in``, ``scan_out``                   scan_clk  \-              \-              10.0
==========================================  ========  ==============  ==============  ==============

In shift mode the tester drives and strobes every data port at the scan
rate, so every data port is timed against ``scan_clk`` with the scan
ports' budget of 10 ns. The signoff configuration states these shift
budgets for the functional ports.

Exceptions
----------

Every exception below has its reason as a comment beside it in the SDC.
None covers a whole clock, and none is a multicycle path.

======================================================  ======  ==========================================
Exception                                               Modes   Reason
======================================================  ======  ==========================================
false path from ``scan_in*`` and to ``scan_out*``       hr, lr  with ``scan_en`` low the chain ports
                                                                carry nothing, and shift mode times them
``set_max_delay $crossing_bound``                       all     asynchronous pins, entering through
``-ignore_clock_latency`` and                                   two-stage synchronizers or as
``set_false_path -hold`` from ``clk_sel``,                      asynchronous clears
``rst_n``, ``aresetn``
the same pair between the flip-flops of                 all     the two sides of the glitch-free mux
``u_gfmux.u_hr`` and ``u_gfmux.u_lr``, both ways                meet only at two-stage synchronizers
                                                                and at the clock-loss clears
the same pair from ``u_gfmux.u_lr.enable`` to           shift   ``mode_lr`` samples the enable while
``u_clk_ctrl.mode_lr``                                          ``clk_core`` is stopped, and is a crossing
                                                                only where ``scan_clk`` drives it
======================================================  ======  ==========================================

The bound is the grade's ``clk_hr`` period, 7.518 ns at 133 MHz and
6.666 ns at 150 MHz, and the 150 MHz limits also lock it as the longest
``set_max_delay`` allowed (``max_delay_ns``). One period lets every
synchronizer see a change within one cycle of the faster functional
clock. In hr and lr the held enables remove the paths between the
enables and the other side's synchronizers, so there only the toggle and
clock-loss paths remain under the bound.

The crossing between ``aclk`` and ``clk_core`` carries requests and
acknowledges through two-stage synchronizers, with the data held until
the acknowledge returns. Its paths stay timed as single-cycle paths, with
no exception.

Checking
--------

``make timing`` reads the stitched database (``build/7_scan.odb``) with
the flow grade's variables, in one session for each of hr and lr, and
fails when ``check_setup`` finds an unconstrained endpoint,
an unclocked register or a loop. The ends of the scan chains (the scan
data pin behind each ``scan_in`` and each ``scan_out``), which the false
paths on the scan ports leave untimed, are counted and let through, and so
are the synchronizer inputs that only a ``set_max_delay`` times. Every stage
also fails on a constraint that matches no object. ``make early`` runs
``signoff run signoff/tcr.toml --early`` on the same database, which
holds all three modes to the limits of the 133 MHz grade.

The crossings themselves are listed in ``signoff/tcr_block.toml``, which
both grades' configurations include, for the sign-off ``crossings``
check: ``clk_sel``, the token and toggle of each side of the glitch-free
mux, and the request and acknowledge levels of the register crossing as
synchronizers, the data of the register crossing as qualified by them,
the resets in hr and lr as reset synchronizers, and the clock-loss
clears and the reset bypass in shift with their reasons.
