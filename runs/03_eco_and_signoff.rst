Run 3: ECO stage on the routed database and a whole sign-off run
================================================================

The whole flow was rebuilt from synthesis in a fresh build folder with
``make gds`` (8 threads) on the committed scripts: the sample buffers set
2.88 um apart, hold repair with ``scan_en`` freed in the tree and global
route stages, a 40% design-rule margin at global route, and the new ECO
stage between detailed routing and finishing. The routed database was
judged by a whole ``signoff run signoff/tcr.toml -j 12 --record`` and by
the project's own checks.

Tree and routing
----------------

The tree and global route stages gave the same figures as the tuning
builds that preceded this run. Global routing ended with no overflow::

    Metal2          190974         89008           46.61%             0 /  0 /  0
    Metal3          344704        129274           37.50%             0 /  0 /  0
    Metal4          464574         29653            6.38%             0 /  0 /  0
    Metal5          589255         49277            8.36%             0 /  0 /  0
    groute: wns -0.201 ns, tns -0.784 ns, hold 0.055 ns
    route: 0 router violations

ECO
---

On the kit's pattern-rule extraction of the detailed routes, hr setup was
+0.388 ns at the slow corner, but hold was -0.004 ns and seven code store
data inputs (``A_DIN``) were over the SRAM's 0.595 ns transition limit.
Each of these nets drives two pins 430 um apart on the macro's lower edge
(``A_DIN[18]`` and ``A_DIN[50]``, say) from a ``sg13g2_buf_2`` near the
first. The hold lists of the other modes held 2 endpoints in lr (worst
-0.006 ns) and 8 scan data pins in shift (worst +0.003 ns).

The first version of the stage ran the design-rule repair first and then
buffered only SRAM inputs still within a quarter of the limit. The repair
rebuffered the long nets with an ``sg13g2_buf_1`` at the near pin, which
looked clean because a net that the repair changes has no extracted
wire. After rerouting, 20 inputs were over the limit, up to 1.00 ns. The
committed version lists every SRAM input over half the limit on the
extracted wires before it changes anything, and buffers each beside its
pin::

    eco: routed, setup 0.388 ns, hold -0.004 ns, 7 slew and 0 capacitance misses
    eco: 136 buffers beside SRAM inputs
    eco: 10 delay cells for hold in other modes
    eco: 155 cells new, resized or moved, 92 nets rerouted
    eco: 0 router violations
    eco: after the ECO, setup 0.388 ns, hold 0.040 ns, 0 slew and 0 capacitance misses

Two faults of the stage showed after it. The database was first written
after the closing extraction, which reorders the wires, and the
finishing stage's detailed route then stopped on 16 nets with DRT-1010
(unsupported non-orthogonal wire). The SRAM buffers were also marked
dont_touch, which ``global_connect`` skips, so the first sign-off run
failed the grid check on their 272 supply pins. The stage now writes its
database before the extraction, frees the buffers before legalizing, and
stops on any open supply pin. The finishing stage then repaired 16
antenna violations in one round.

Sign-off
--------

The run took just over two hours, most of it in the DRC deck with the
kit's extra rules (7,032 s). Its verdict was FAIL, and only on two items: the
pending rows for M1.b and NW.b1, which described run 2's markers on the
sample-buffer seam, had nothing left under them. The deck found no marker
in any rule, so the 2.88 um gap cured the seam. The rows are now removed.
Every other check passed::

    SIGNOFF FAIL tcr (not signed off): 28 passed; failed: drc; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  drc          3 of 5 items passed, 7032 s
            fail pending/rule/M1.b: nothing fails under the pending row tcr:drc:rule/M1.b: remove the row
            fail pending/rule/NW.b1: nothing fails under the pending row tcr:drc:rule/NW.b1: remove the row
    figures: ... cell_area_um2=9.3347e+05 wire_length_um=2.2354e+06 power_mw=75.567 period_ns=7.518
             setup_slack_ns=0.35163 hold_slack_ns=0.041253 timed_endpoints=60009 ...

The run was made with ``--record``, which wrote ``runs/signoff.csv``.
Worst slack, in ns, over the groups that the timing reports list:

=====  ===========  ===========  ===========  ===========
Mode   Setup, slow  Setup, fast  Hold, slow   Hold, fast
=====  ===========  ===========  ===========  ===========
hr     +0.352       +2.881       +0.241       +0.041
lr     +2.437       +3.100       +0.241       +0.041
shift  +1.056       +3.100       +0.241       +0.041
=====  ===========  ===========  ===========  ===========

IR drop was 0.06% on VDD and 0.07% on VSS at 75.6 mW, with the grid fed
at its TopMetal1 pin shapes, so it is an estimate for the block alone.
The electrical check passed with no slew miss, so the 360 scan-enable
misses of run 2 and the code store inputs are both gone. Equivalence,
which had not finished in run 2, passed in 15 minutes. LVS passed, with
the SRAMs as the kit's black boxes. The mutant check caught 26 of 30 and
18 of 20 in control logic, with the survivors listed in
``doc/verification.rst``.

A second whole run on the same layout, at commit 4b49ed3 with the pending
list empty, ended in a pass::

    PASS  drc          3 of 3 items passed, 6554 s
    SIGNOFF PASS tcr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks
----------

==========================  =====================================================
Check                       Result on ``build/final.odb``
==========================  =====================================================
outline                     die 3,371.52 x 842.94 um, 4.000:1, 53.1% at the start,
                            57.2% final
clock report, hr            insertion 2.392 ns, skew 0.293 ns, crossing 0.219 ns
clock report, lr            insertion 2.395 ns, skew 0.293 ns, crossing 0.217 ns
four-state reset            no control output unknown, RTL and synthesized netlist
scan shift                  8 chains of 1,028 and 1,029 flip-flops flushed
mode switch                 108 switches, narrowest high 3.829 ns, low 3.689 ns
                            (limit 3.383 ns), 3.06 old and 3.02 new cycles,
                            12.42 cycles from a stopped clock (bound 15)
==========================  =====================================================

Rebuild
-------

A clean clone at commit 5bbad7b rebuilt the layout with ``make gds`` at 8
threads, reusing only the synthesis and placement of its own CI run. Its
``final.def`` and ``final.v`` are byte for byte those of run 3. Its GDS
differs in 2,334 bytes, at the places of the library's and each cell's
date fields as far as they were looked at, and was not compared further.

Not checked
-----------

The kit's density rules were not run, because the configuration does not
set ``decks.density`` and the layout holds fill cells but no metal fill.

Detailed routing repeats exactly only at a fixed thread count, which the
build stamps do not record. This run used 8 threads in every stage.
