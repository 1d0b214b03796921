Floorplan
=========

The block is a bar four times as wide as it is tall. Samples enter at the
north edge and symbols leave at the south edge, so the short axis carries
the interfaces and the long axis carries the delay line, the tap broadcast
and the partial-sum bus. The sample buffers and the code store form the
north row of macros, the four partial-sum banks the south row, and the
logic fills the band between them.

You build it with ``make place``, which runs one script per stage and
keeps a database of each stage in ``build/``:

=========  ======================  ==========================
Stage      Script                  Database
=========  ======================  ==========================
synthesis  ``flow/synth.tcl``      ``build/1_synth.v``
floorplan  ``flow/floorplan.tcl``  ``build/2_floorplan.odb``
macros     ``flow/macros.tcl``     ``build/3_macros.odb``
pins       ``flow/pins.tcl``       ``build/4_pins.odb``
grid       ``flow/grid.tcl``       ``build/5_grid.odb``
placement  ``flow/place.tcl``      ``build/6_place.odb``
scan       ``flow/scan.tcl``       ``build/7_scan.odb``
=========  ======================  ==========================

Every number below that the flow uses is set in ``flow/settings.tcl``,
grouped by stage. A stage runs again only when the content of its inputs
changes: the Makefile keeps a hash of each stage's scripts, settings,
constraints and input database in ``build/stamps/``.

Outline
-------

The core is sized from the netlist after scan replacement, so that
standard cells and SRAMs fill 53% of it. The floorplan stage sums the
cell and macro areas, divides by 0.53, and solves for a die of exactly
4:1 around the core with margins of 13.44 um on the east and west sides
and 15.12 um on the north and south sides (whole sites and whole rows).
With ``A`` the core area, ``r`` = 4, and ``mx``, ``my`` the margins, the
core height is

.. code-block:: text

   H = (-b + sqrt(b^2 + 4 r A)) / (2 r)      b = 2 (r my - mx)
   W = r (H + 2 my) - 2 mx

with ``H`` rounded to whole rows of 3.78 um and ``W`` to whole sites of
0.48 um. The outline was fixed at RTL freeze from the figure measured then,
and ``flow/settings.tcl`` now gives the core as ``core_width`` and
``core_height``, so a later netlist keeps the die. The floorplan stage on
the first synthesis of the complete RTL at
PMF_COUNT 4 (37,829 cells, 31,478 of them logic cells other than buffers
and ties) gave:

==========================================  ==============
Figure                                      Value
==========================================  ==============
cells after scan replacement                39,237
cell area                                   815,555 um2
SRAM area (seven macros)                    621,917 um2
core, at 53%                                2,712,210 um2
core                                        3,344.64 x 812.70 um
die                                         3,371.52 x 842.94 um
starting utilization                        52.9%
==========================================  ==============

The plan's estimate of about 3,170 x 790 um assumed 710,000 um2 of cells.
Scan flip-flops and the tie cells of flip-flops without a reset account
for most of the difference.

Release 3.1's netlist (Release 3.0's with the quarter-segment coherence
test of tracking) has 42,309 cells of 871,563 um2 after scan replacement,
which fill 54.9% of the same core (Release 3.0: 41,448 cells of 855,212
um2, 54.3%). The floorplan check holds the die to
the fixed outline and the starting utilization to at most 55%, since the
tree, the repairs and the hold cells add about four points and Release
2.0 routed clean at 57.4%.

Macros
------

The macros are found by their masters and taken in instance-name order,
so no instance list is kept in the scripts. Every read data bus goes
straight into a register at the macro's pins, so each macro's pins face
the logic that reads it.

==============================  =====  ===========  ============================
Macros                          Row    Orientation  Place (x, um)
==============================  =====  ===========  ============================
``u_sbuf0``, ``u_sbuf1``        north  R0           13.44 to 1,585.28, 2.88 apart
``u_codes``                     north  R0           1,725.28 to 2,509.76
``u_psum0``                     south  MX           13.44 to 716.27
``u_psum1``                     south  MX           942.93 to 1,645.76
``u_psum2``                     south  MX           1,725.76 to 2,428.59
``u_psum3``                     south  MX           2,655.25 to 3,358.08
==============================  =====  ===========  ============================

The sample buffers stand side by side from the west edge with their pins
facing south. They are 2.88 um apart, because two abutted copies of this
SRAM break the Metal1 (M1.b) and n-well (NW.b1) spacing rules with their
edge shapes, as the DRC of run 2 showed. With the gap, the deck found
neither in run 3. They face south
because the input unit writes them and the replay unit, at the west end of
the filter row, reads them. The code store follows the clock window. From
there its tap broadcast reaches both ends of the filter row, and tracking
and the register interface reach it from the centre.

The partial-sum banks lie along the south edge in order, flipped so that
their pins face north to the accumulators. The outer banks sit in the
corners and the inner banks flank the symbol window, which is centred on
the core. If the core were too narrow for four banks, two channels and
the window, the macro stage stops with an error and the floorplan must be
redesigned. The latest outline leaves channels of 226.66 um between the
outer and inner banks, wide enough for ordinary placement.

Halos and blockages
-------------------

Every macro has a halo of 10 um: the rows under a macro and within 10 um
of it are cut, so no cell is placed there. A channel between two sum banks
that is narrower than 80 um gets a soft placement blockage, because the
global placer would fill it and the router would crowd at its mouth. The
present channels are wider, so none is placed.

Pins
----

Pins are spread evenly, in name order, over the span given to their edge,
on the routing tracks of Metal2 (north and south) and Metal3 (east and
west).

=======  ===========================================================  =======================
Edge     Ports                                                        Span (um)
=======  ===========================================================  =======================
north    ``smp_i``, ``smp_q``, ``smp_valid``, then ``clk_sel``,        x 1,595.28 to 1,715.28
         ``rst_n``, ``clk_hr``, ``clk_lr``, ``aclk``, ``scan_clk``
south    ``sym_data``, ``sym_mark``, ``sym_ready``, ``sym_valid``      x 1,655.76 to 1,715.76
west     ``aresetn``, ``s_axi_*``                                      y across the logic band
east     ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``         y across the logic band
=======  ===========================================================  =======================

The north window starts one halo east of the sample buffers and is
120 um wide. It holds the clock unit. In the run above the clock root, the test mux of
``clk_core``, was placed at (1,697.3, 767.3) um, 12 um east of the core's
centre line and 60 um below the top of the core. The samples sit at the window's west end, nearest the input
unit. The south window lies between the two inner banks. The west and east
pins span the band between the macro rows (less the halos), so that no
pin faces a macro.

Power grid
----------

=============  ===========  ==========  ==============================================
Layer          Width (um)   Pitch (um)  Role
=============  ===========  ==========  ==============================================
Metal1         0.44         3.78        rails along every row
Metal5         0.8          30.24       straps over one VDD and one VSS rail of every
                                        eighth row, outside the SRAMs and their halos
Metal5         1.6          10.0        straps over each SRAM, crossing its VDD!,
                                        VDDARRAY! and VSS! pins on Metal4
TopMetal1      3.0          60.0        straps over the whole core, to the die edge;
                                        they are the block's VDD and VSS pins
=============  ===========  ==========  ==============================================

The TopMetal1 straps of the two nets alternate 30 um apart, so each net has
a strap every 60 um. Every rail joins the TopMetal1 straps of its net
through a via stack (Via1 to TopVia1, 3.0 x 0.44 um) where it crosses them.
A core Metal5 strap lies on the rail of its net and takes in those stacks,
which join it to TopMetal1 and to the rail. It also has stacks of its own
(Via1 to Via4) down to the rail halfway between them, where the other net's
TopMetal1 straps stand. The rails under the straps are therefore fed every
30 um, and the straps carry current along the row between the TopMetal1
crossings. VDDARRAY! is tied to VDD. The SRAMs' supply pins cover only
part of each macro (VDD! the periphery near the pins, VDDARRAY! the array),
so the SRAM straps stand 10 um apart to cross both. Nothing is drawn on
TopMetal2, which belongs to the chip, and signals are routed on Metal2 to
Metal5. The placement stage ends with ``check_power_grid`` on both nets.

pdngen joins two parallel layers only with one via array along their whole
overlap, which would close Metal2 to Metal4 over the rail, and with Metal5
in the core grid it reports channels between the macros that it cannot
repair. The grid stage therefore draws the core Metal5 straps and their
midpoint stacks itself, with the vias that pdngen built for the rails.

The straps are sized from the current that they carry. At the 75.6 mW of
the power estimate (1.2 V, 63 mA) spread over the 108 rails of each net
and the 3,345 um core width, a rail carries 0.17 uA/um. A Metal1 rail has
0.307 ohm/um (0.135 ohm/sq over 0.44 um), so between feeds L apart it drops
i R L^2 / 8, which is 0.02 mV at 60 um and 0.006 mV at 30 um, far below
2.5% of 1.2 V (30 mV). A midpoint stack feeds 30 um of rail on each side,
about 10 uA, and a strap segment between a crossing and a midpoint carries
at most half of that. The kit allows 2 mA per um of Metal5 width, so
current sets no width. The 0.8 um width is chosen instead to land the
stacks' 0.44 um Metal5 pads with margin while taking few signal tracks.
Each strap, with the 0.21 um spacing and half a signal wire on each side,
covers 1.42 um, or about 3.4 of the 0.42 um Metal5 tracks, so a pair takes
7 of the 72 tracks in every 30.24 um, about 10% of Metal5 across the logic
band. The midpoint stacks add 2,207 pads of 3.0 x 0.44 um on Metal2 to
Metal4 at the rails. Global routing of run 4 gave Metal5 a capacity of
561,711 against 589,255 in run 3 (4.7% less over the whole core, the SRAM
areas included), with 9.0% of it used and no overflow on any layer.

The static drop is judged by the sign-off ``ir`` check on the routed
layout, which feeds the grid at its TopMetal1 pins.

Placement
---------

The placement stage buffers every port, places the cells with the
timing-driven global placer at a target density of 0.60, repairs slew,
capacitance and fanout, and legalizes. In the run above the placed design
held 41,116 cells of 831,636 um2, 53.5% of the core with the SRAMs.
``make timing`` then reports the
placed slack in hr and lr at the slow corner, with the derates and
uncertainty of the SDC, to ``build/reports/timing_hr.txt`` and
``timing_lr.txt``.

Scan chains
-----------

``make scan`` stitches the eight scan chains on the placed design and
writes ``build/7_scan.odb``, which ``make timing``, ``make
check-floorplan`` and ``make early`` read. The stage finds the scan
flip-flops by their scan data pin and follows each clock pin up through
buffers and clock gates to the test mux at the root of its tree. Any scan
flip-flop that reaches neither the ``clk_core`` nor the ``aclk`` test mux
stops the stage.

The chain lengths differ by at most one. Both chain ports are on the east
edge, so each chain owns a band of the core and runs out and back in it:

- The flip-flops are sorted by height and cut into eight bands of equal
  count, chain 0 in the south.
- Each band is cut into an even number of strips about 40 um high, and
  the chain runs along its strips in turn, west along the lowest strip,
  then east, and so on, ending at the east edge.
- The aclk flip-flops lie together at the west end, under the register
  interface. They join the band that holds their median height, and that
  chain takes them as one group, in strips of their own, at its first
  turn.

Only that chain passes between the trees, once each way, so the design
has two lock-up latches. Each is an sg13g2_dllrq_1, clocked by the clock
net of the flip-flop that launches into it, with its reset held high by a
tie cell of its own. It opens while that clock is low, so it passes the
bit on half a cycle after the launching edge, and hold is met whichever
tree is later.

The stage also connects every test enable to the scan enable net that
already drives the clock gates' test pins, buffers each ``scan_in`` port,
and replaces the tie cell on each ``scan_out`` port with a buffer from the
last flip-flop. ``repair_design`` then buffers the scan enable and the
longer hops. The flow's SDC holds ``scan_en`` by case analysis, and
``repair_design`` leaves a constant net alone, so the stage removes that
case analysis first. The new cells are legalized with
``detailed_placement``. The chain order, with each flip-flop's tree and
place, is written to ``build/reports/scan_chains.txt``.

On the run below (8,235 scan flip-flops, 7,784 on ``clk_core`` and 451 on
``aclk``), the stage added 1,532 buffers, mostly for the scan enable. The
cell count rose from 41,036 to 42,580 and the half-perimeter wire length
of all signal nets from 1,487 mm to 1,830 mm, of which 177 mm are the
hops between chained cells.

=====  ==========  ===============  =====================
Chain  Flip-flops  Lock-up latches  Wire between cells
                                    (mm, Manhattan)
=====  ==========  ===============  =====================
0      1,030       0                28.8
1      1,030       0                18.5
2      1,030       0                20.4
3      1,029       0                22.2
4      1,029       2                23.2
5      1,029       0                22.0
6      1,029       0                21.1
7      1,029       0                20.8
=====  ==========  ===============  =====================

Chain 0 is the longest in wire because its band takes in the flip-flops
in the channels between the sum banks.

Stitching cost little setup slack. The figures are the worst setup slack
at the slow corner, with placement parasitics and ideal clocks, read with
each mode's SDC on the databases before and after the scan stage of the
same run. In shift the worst path is a bounded crossing of the clock
unit, and the worst path on ``scan_clk`` (through a lock-up latch) has
17.40 ns of setup slack.

=====  ===================  ==================
Mode   Before stitching     After stitching
       (ns)                 (ns)
=====  ===================  ==================
hr     0.493                0.405
lr     2.491                2.491
shift  1.007                0.991
=====  ===================  ==================

Checking the floorplan
----------------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the
floorplan and placed databases and the settings. It prints one PASS or
FAIL line per check and fails on any FAIL:

- the die equal to the fixed outline, and a starting utilization of at most 55%
- seven SRAMs, fixed, inside the core, overlapping nothing, in their rows,
  orientations and order, with both windows where this section puts them
- no row and no cell within a halo of a macro, and a soft blockage in any
  narrow channel between sum banks
- every port on the edge its name gives, and north and south ports within
  their windows
- signals routed up to Metal5, signal pins on Metal1 to Metal5, the grid
  on Metal1, Metal5 and TopMetal1 alone, supply pins on TopMetal1, nothing
  on TopMetal2
- every flip-flop a scan flip-flop, except those of the glitch-free mux and
  the first stages of synchronizers
- every kit cell that the RTL places still present
- eight chains, each traced through buffers and lock-up latches from
  ``scan_in[i]`` to ``scan_out[i]``, with lengths within one of each
  other
- every scan flip-flop in exactly one chain
- a lock-up latch wherever a chain passes between the two trees, clocked
  by the launching tree and with its reset tied high, and no latch
  elsewhere
- ``scan_en`` on the test enable of every scan flip-flop and clock gate
- no flip-flop kept out of scan (the first stage of a synchronizer, say)
  feeding a chain, so that no chain ends on one

The check was seen to fail on a copy of the placed database with one sum
bank turned to R0 and ``smp_valid`` moved to the east edge: four checks
failed. It was also seen to fail on a copy of the stitched database with
one lock-up latch bypassed, the first stage of a synchronizer feeding a
chain and one test enable left open: all five chain checks failed.
