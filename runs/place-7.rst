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
