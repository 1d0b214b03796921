Run 8: Release 3.0, a full layout with the search and lock repairs
===================================================================

Release 3.0 mends three faults of Release 2.1 and lays the block out
again from the RTL. ``rtl/`` and ``tb/`` take Release 2.1's ENABLE stop
(``eco/rtl.patch`` and ``eco/tb.patch``), and the RTL changes three units:

- ``pmf``: the filter magnitude is ``max(A, A - A/8 + B/2)`` of the larger
  and smaller components in place of ``|I| + |Q|``. Its ripple over the
  carrier phase (0.970 to 1.008) is below the roll-off to the next bin at
  the reset step (0.900), so an uplink without data is handed over in its
  own bin at nearly every carrier phase (the specification's "Known
  losses" gives the exceptions, and the neighbouring bins that data can
  make the search choose).
  ``|I| + |Q|`` ripples by 3 dB, and over 64 searches of an uplink on the
  centre of bin 1 it chose bin 1 in only 12.
- ``acq_ctrl``: each bin's step is ``DOPPLER_START + b * DOPPLER_STEP``
  from the registers as the bin starts, and the hand-over carries the step
  with which the best bin was swept. Release 2.1 stepped from the bin
  before and found the step again from the registers at the end.
- ``trk``: CARRIER_LOCK needs at least half of the strong segments
  coherent (the prompt magnitude at least 7/8 of the sum of its halves').
  Release 2.1's folded discriminators read no error half a cycle per
  segment off (256 units), where it held both flags with wrong symbols.

Development builds
------------------

All builds ran ``make build/final.odb build/final.gds FLOW_THREADS=8`` in
``build/``, a link to a folder under ``/var/cache``, at the 150 MHz grade.

Build 1, at commit 7dd0fde, read at global routing::

    groute: wns -1.279 ns, tns -35.607 ns, hold 0.087 ns
    u_mf_core.segment[1].u_pmf.magnitude[1]$_SDFF_PN0_/D ... -1.279 (VIOLATED)

The magnitude took the abs of both sums, both blends and three compares
in one cycle. Commit 06952df registers the larger and smaller component
first and compares ``B/2`` with ``A/8`` beside the blend's add. The
filters' latency grows by one cycle, so SEARCH_CYCLES is P + 17 cycles
longer than the sweeps. The build was stopped in detailed routing.

Build 2 read -0.805 ns at the tree stage before repair on
``u_trk.coherent_count[3]``, whose compare summed, scaled and compared the
halves' magnitudes in one cycle, and -1.137 ns at global routing on
``u_trk.nco_freq[14]``, through about 40 single-load rebuffer cells that
the repair had strung into the carry chain. Commit 44ffdd8 gives the sum
and the scaling a cycle each. The tree stage then read +0.012 ns and
global routing -0.664 ns. But the floorplan had sized the core from the
new netlist at 53%, and the die grew to 3,417.12 x 854.28 um (2.92 mm2),
over the limit of 2,842,000 um2. Commit 5d4db80 fixes the core at the
outline of the RTL freeze, which the new netlist fills to 54.3%.

Build 3, on that outline, read -0.744 ns after the tree stage, on
``u_trk.gain_value[1]`` to ``u_trk.nco_freq[5]`` through a chain of 45
``rebuffer`` cells. The ECO stage's removal of such cells then stopped
with ``[ERROR GRT-0703] No segment was found in the routing that connects
to the pin position``. Commit eb0248d makes the tree stage remove every
rebuffer cell that drives another alone and repair again without
buffering, and global routing repair without buffering, since removing
buffers there crashed OpenROAD.

Run 8's layout
--------------

Build 4, at commit eb0248d's flow (the same scripts as the release
commit), is the layout that sign-off judged::

    floorplan: die 3371.52 x 842.94 um, core 3344.64 x 812.70 um, utilization 54.3%
    cts: 177 rebuffer cells in chains removed, setup 0.057 ns
    cts: wns 0.011 ns, tns 0.000 ns, hold 0.088 ns
    groute: wns -0.763 ns, tns -4.238 ns, hold 0.050 ns
    route: 0 router violations
    eco: routed, setup -0.003 ns, hold 0.044 ns, 0 slew and 0 capacitance misses
    eco: after the ECO, setup -0.026 ns, hold 0.043 ns, 0 slew and 0 capacitance misses
    finish: 0 antenna violations after repair round 2

Global routing had no overflow (Metal2 48.7%, Metal3 38.5%). The worst
paths there were the 32-bit add of the carrier frequency step
(``u_trk.nco_freq[31]``), as in Release 2.0, whose flow read -0.731 ns at
the same stage. Synthesis gave 33,612 logic cells and 40,439 in all
(Release 2.1: 31,601 logic cells). The outline check gave a final
utilization of 58.6%.

Sign-off timing of the layout at 150 MHz (``signoff run
signoff/tcr150_enable_eco.toml --only corners,parasitics,slack``)::

    PASS  slack        60 of 60 items passed, 120 s
    figures: period_ns=6.666 setup_slack_ns=0.055564 hold_slack_ns=0.044523

Sign-off without the bench
--------------------------

Before the bench was final, both configurations ran every check that does
not need it (``--only lock,size,equiv,rtl,structure,crossings,placement,
macros,grid,routing,antenna,power,ir,corners,parasitics,slack,clocks,
electrical,sdc,constrained,exceptions,rebuilt --record``), and wrote their
figures to ``runs/signoff.csv``. Every check passed at 133 MHz (22 of 22).
At 150 MHz ``power`` and ``ir`` stopped because that run's checkout had
the vectors of the previous magnitude, on which the workload run failed,
and they were run again with the new vectors. Worst slack per mode and
corner (ns, setup / hold)::

    133 MHz  hr    slow +0.882/+0.181  typ +2.464/+0.108  fast +2.807/+0.045
             lr    slow +2.447/+0.181  typ +2.872/+0.108  fast +3.102/+0.045
             shift slow +2.447/+0.181  typ +2.872/+0.108  fast +3.102/+0.045
    150 MHz  hr    slow +0.056/+0.181  typ +1.638/+0.108  fast +2.139/+0.045
             lr    slow +2.047/+0.181  typ +2.472/+0.108  fast +2.702/+0.045
             shift slow +2.047/+0.181  typ +2.472/+0.108  fast +2.702/+0.045

The worst setup path at the slow corner runs from ``u_trk.nco_freq[0]``
through the 32-bit add of the carrier frequency step, as in Release 2.0,
where it had +0.203 ns at 150 MHz. That add was not restructured, and
the cause of the thinner margin was not traced further.

At 133 MHz, power on the workload run was 77.3 mW at the typical corner
(Release 2.1: 74.9 mW), and the static drop 0.070% on VSS (0.84 mV) and
0.056% on VDD.

Project checks
--------------

The checks of ``make signoff`` ran one by one on run 8's build and all
passed::

    outline: starting utilization 54.3%, at most 55%, met
    outline: final utilization 58.6%
    reset xcheck: passed
    clock report hr 133: clk_core insertion delay       2.410 ns  target under 2.700 ns  PASS
    clock report hr 133: clk_core skew, every sink      0.333 ns  target under 0.600 ns  PASS
    clock report hr 133: clk_core to aclk skew          0.244 ns  target under 0.500 ns  PASS
    scan_shift: 8 passed, 0 failed
    mode switch 133: PASS at slow fast
    mode switch 150: PASS at slow fast

The outline check failed as it should on the final database given as its
start (``outline: starting utilization 58.6%, at most 55%, MISSED``).
``scripts/hold_cells.tcl`` with sign-off's parasitics of each grade found
1,438 delay cells, none on a path within 0.5 ns of the setup limit.
``make chip-read`` passed 54 of 54 sessions.

Release run
-----------

At commit 2b1e1ef, which adds the record, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=5 FLOW_THREADS=4`` on run 8's build
(nothing to rebuild) ran both configurations side by side with the
project checks, in 60 minutes under load::

    tcr150_enable_eco: SIGNOFF PASS tcr150_enable_eco: 32 passed; not applicable: frozen, levels
    tcr_enable_eco: SIGNOFF PASS tcr_enable_eco: 32 passed; not applicable: frozen, levels
    make: signoff passed

Each passed ``faults`` (5 of 5), ``record`` (17 of 17 within 2%),
``gatesim`` (24 of 24), ``mutants``, ``drc`` (the kit's main deck; its
extra rules and density are not run at this size) and ``lvs`` (12 of 12).
The twelve bench runs took 41 s in all at 133 MHz. CI (``.ci/run`` in a
clean clone at commit ff0a06c, with an empty HOME) passed in 18 minutes,
with 98.77% of lines, 97.14% of branches, 26 of 30 mutants and 20 of 20
in control logic at both grades; the four survivors are Release 2.1's.

=====================================  ===============  ===============
Figure                                 Release 2.1      Release 3.0
=====================================  ===============  ===============
hr setup, slow, 133 / 150 MHz (ns)     +1.029 / +0.203  +0.882 / +0.056
hold, fast (ns)                        +0.021           +0.045
power, 133 / 150 MHz (mW)              74.9 / 84.5      77.3 / 87.1
cells in synthesis                     37,838           40,439
cell area (um2)                        937,354          972,134
wire length (um)                       2,252,280        2,328,380
=====================================  ===============  ===============

Not checked here: the kit's density rules, a chip read of the abstract and
the timing models, and the figures of doc/integration.rst that name run 6.
