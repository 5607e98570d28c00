place-7: scan flops resizable from the start of placement (stopped)
==================================================================

Hypothesis
----------

Place-6 misses the -51 ps placement bar by 10 ps before the flow's repair. Its worst placed path
(runs/route-8.rst) starts at ``u_factor.u_scale.g_operand[1].mantissa[10]``, an ``SDFHx1`` whose QN drives
10.8 fF with 141.7 ps of slew and 114 ps from clock to Q. Up to the tree the don't-use list bars every scan flop
(``SDF*``), so global placement's timing-driven repair and the placement repair (3_6) cannot size it. Place-7
lets them: the synthesis of the release run (runs/route-9.rst, same inputs) with the placement stages
(``flow-place-run``) given ``SDFL*`` in place of ``SDF*`` in the don't-use list, at 6 threads in a build folder
of its own, beside the release run's tree.

Result
------

Global placement reached its first timing-driven iteration (iteration 242, overflow 0.632, the same HPWL as the
release run, 670,961,028) and then stayed in the resizer's ``repair_design`` for 55 minutes with its table at
the first row (161,338 nets to look at, none repaired), at about 1.25 cores. The release run's whole global
placement took 569 s, and the same call there repaired 1,542 nets (325 resized, 5,752 buffers). A stack taken
before the run was stopped::

    sta::ReduceToPi::reduceToPi
    est::EstimateParasitics::estimateWireParasiticSteiner
    est::EstimateParasitics::updateParasitics
    rsz::RepairDesign::repairNet
    rsz::RepairDesign::repairDriver
    rsz::RepairDesign::repairDesign
    rsz::Resizer::findResizeSlacks
    gpl::TimingBase::executeTimingDriven

The repair re-estimates a net's Steiner parasitics for each change it tries. With the scan flops free to resize,
the nets that reach all 25,273 of them (the scan enable and the test-mode nets, one net each before buffering)
become nets whose loads the repair may change, which is the likely cost; the stack does not name the net. The
run was stopped, so it gave no placement figure.

Decision
--------

The don't-use list stays as committed: scan flops are barred up to the tree and resizable from the tree on
(doc/design_review.rst, I12). The placement bar stays missed by 10 ps before repair (+0.007 ps after it).

Where the placed misses start
-----------------------------

``scripts/placed_startpoints.tcl`` on route-9's ``3_5_place_dp.odb`` (the database that the -60.9 ps figure
is read from, the same as place-6's) lists the startpoint of every failing placed endpoint with placement
parasitics at SS::

    placed startpoints: 444 failing endpoints
    placed startpoints: 34 distinct startpoints

All 34 startpoints are ``SDFHx1_ASAP7_75t_L`` scan flops (24 in the whitening unit, 6 in the factorizer, 3 in
scoring, 1 in the report unit), and two of them start over half of the failing endpoints::

    endpoints  worst (ps)  QN loads  startpoint
    121        -41.26      3         u_whiten.u_solve.u_scale.partial_sum_re[5]
    116        -22.88      3         u_whiten.u_solve.u_scale.partial_sum_im[6]
     30        -21.27      2         u_whiten.u_solve.g_unit[2].u_mac.select_fresh
     24        -38.01      3         u_whiten.u_solve.g_unit[1].u_mac.base_from_a_n
     24        -19.52      7         u_report.head_select[6]
     12        -60.88      2         u_factor.u_scale.g_operand[1].mantissa[10]

On 33 of the 34, the QN net also carries the next chain flop's SI pin (the chains are stitched after global
placement), and on 16 its first load is a ``BUFx6f`` that global placement's timing-driven repair put there.
So the placed miss is the x1 drive of a few scan flops that the don't-use list keeps from being sized until
the tree, not the logic depth of the 444 paths: the tree's repair, which may size them, ends at +14.1 ps
(route-9). A rule that sizes only these flops before placement (for example the scan twin's drive chosen from
the floorplan's slack at the flop's output) would change the flow, so it is for a later release and was not
run here.
