# Runs

Each row is one flow run that decided something. Figures are the tools' own
(slow corner SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty, placement
parasitics). Records of the runs are beside this file.

| run | commit | stage reached | WNS (ps) | TNS (ns) | hold (ps) | overflow | DRC | cells | area (um2) | record |
|---|---|---|---|---|---|---|---|---|---|---|
| place-1 | before ec94839 | detailed placement | -564.1 | -764.2 | not run | not routed | not routed | 244,211 | 35,765 (59%) | place-1.rst |
| place-2 | e642166 + `-booth` | detailed placement | -354.5 | -384.6 | not run | not routed | not routed | 234,326 | 34,781 (58%) | place-2.rst |
| place-3 | 8c90e83 + `-booth`, macro-grid M7 straps | detailed placement | -465.6 | -659.7 | -8.3 (ideal clocks) | 0.193 (global placement) | not routed | 234,319 | 35,235 (57%) | place-3.rst |
| place-4 | fcc5c1a | detailed placement | -55.1 | -1.9 | not run | 0.195 (global placement) | not routed | 220,721 | 35,764 (54%) | place-4.rst |
| place-4, 3_6 | fcc5c1a, flow of this change | post-placement setup repair | +0.1 | 0 | +0.1 (ideal clocks) | | not routed | 220,724 | 35,764 (54%) | place-4.rst |
| route-1 | 8c90e83 (place-3) | global routing; detailed routing out of memory | -519.4 (global routing, setup not repaired) | | -94.5 after 20,277 hold buffers | 0 (global routing) | not routed | 250,134 cells | | route-1.rst |
| route-2 | fcc5c1a (place-4) | global routing | -1.7 after the tree and its repair; -77.2 at global routing, not repaired | | -58.7 after 21,082 hold buffers (scan-in pins) | 0 (global routing) | not routed | 235,422 cells | 37,605 (56.9%) | route-2.rst |

| route-3 | fcc5c1a (route-2), flow of b5d3d76 | GDS and the whole sign-off run | -47.7 (sign-off, extracted, SS) | -3.12 (final report) | -57.0 (sign-off, shift, SS) | 0 (global routing) | 0 after 5 passes of detailed routing | 244,398 cells | 37,867 (57.3%) | route-3.rst |
| place-5 | 8c9aeda (frozen RTL) | post-placement setup repair | -122.8 before, -5.0 after the flow's repair | -37.2 before | not run | | not routed | 178,312 | 30,330 (54.8%) | place-5.rst |
| route-4 | 8c9aeda (place-5, after 3_6), flow of 308e4a8 | GDS, threshold-swap ECO and the whole sign-off run | -37.1 (final report, extracted, SS, after the ECO); -53.1 at global routing | -0.81 | -0.5 (final report) | 0 (global routing) | 0 after 5 passes of detailed routing | 198,630 | 32,641 (58%) | route-4.rst |
| place-6 | 8c9aeda (frozen RTL), flow of fe29618 (flop names kept, 20% slew margin) | post-placement setup repair | -60.9 before, +0.007 after the flow's repair; the placement-only false path on the test ports left a -3.6 ns scan-enable chain (rejected) | -6.17 before | not run | | not routed | 171,579 synthesized | 30,912 (55%) | place-6.rst |
| route-5 | 8c9aeda (place-6), flow of fe29618 | global routing; detailed routing running when recorded | +8.0 after the tree's repair, -7.3 at global routing | -0.013 (global routing) | 0 failing at global routing (+20.0 repaired) | 0 (global routing) | not yet | | 32,798 (58%) | route-5.rst |
| route-6 | 8c9aeda (route-5 repeated from synthesis), flow of fe29618 to detailed routing, ECO of c0cea2f | GDS, views; sign-off in --only parts | -1.8 (sign-off, extracted, SS, after the ECO; -6.1 before it) | -0.0019 | passes in all four modes (shift after 401fadd) | 0 (global routing) | 0 after detailed routing; sign-off DRC and LVS pass on the ECO rerun that keeps the router's patches | 198,357 before fill | 58.0% final | route-6.rst |
| route-7 | 8c9aeda (route-6's routed database), ECO of 79d391b; whole sign-off run on route-6's final database | whole sign-off run (route-6 final); ECO in detailed routing when recorded | -1.8 (whole run, route-6 final); +5.4 estimated by the ECO's repair | -0.0019 | +4.3 (whole run) | | route-6 final: drc and lvs pass in the whole run; the ECO's route passed the DRT-1231 window at 4 threads | 198,357 before fill (route-6) | | route-7.rst |
| route-8 | 8c9aeda, flow of 1ce4a0a (tree-step leaf moves, port buffers, SDFH resizable from the tree, two-pass ECO) | global routing; detailed routing lost with the build folder | +15.05 after the tree's repair; -8.82 at global routing (6 endpoints) | -0.023 (global routing) | 0 failing at global routing (1,844 buffers) | 0 (global routing) | not routed | | | route-8.rst |
| place-7 | 8c9aeda, flow of 062888d with `SDFH*` resizable in placement | stopped in global placement's first timing-driven repair after 55 minutes (the release run's whole global placement: 569 s) | none | | not run | | not routed | | | place-7.rst |
| route-9 | 8c9aeda, release run from an empty build folder in a clone of 1ce4a0a; ECO swap pass of 6324a6d by hand | GDS; whole sign-off run and release run: SIGNOFF PASS (6ad5e74) | -8.82 at global routing; +2.93 (final report, extracted, SS, after the ECO; +2.9 before it); +2.927 (sign-off, func, capture and bist) | 0 | +1.5 (sign-off, SS, all four modes) | 0 (global routing) | 0 after 6 passes of detailed routing | 189,746 before fill | 32,742 (58%) | route-9.rst |
| route-10 | 8c9aeda, `make signoff` at 6ad5e74 from an empty build folder in a fresh clone, unattended | GDS in 4 h 4 min; final database byte for byte route-9's; views and own scripts pass; its whole run SIGNOFF PASS (5 h 30 min in all) | +2.93 (final report, as route-9) | 0 | +1.5 (ECO, extracted) | 0 (global routing) | 0 after 6 passes of detailed routing | 189,746 before fill | 32,742 (58%) | route-10.rst |
| route-11 | mended RTL of b0ff65c, `make signoff` from an empty build folder in a fresh clone; ECO and later stages at 8a14cb7 (route step off) | GDS; whole sign-off run SIGNOFF PASS; own scripts pass | -26.4 after placement; +12.47 at global routing; +10.93 (final report, extracted, SS); +10.93 (sign-off, func) | 0 | +8.5 (sign-off, FF) | 0 (global routing) | 0 after detailed routing | 187,549 before fill | 32,591 (58%) | route-11.rst |
| route-12 | RTL of 0f7eb6f (BIST start mend), `make signoff` from an empty build folder in a fresh clone (moved to a152eef during placement); ECO at fb7991e, 30d4b51, 57af2dd, 089bfd4 and 9c7e5f6, hold swaps and the rest at ea1cf75 | GDS; whole sign-off run SIGNOFF FAIL: 26 checks pass, `clocks` fails on one register clock pin (95.8 ps at TT, limit 60); own scripts pass; not signed off | -93.9 after placement (-4.63 after repair); -10.68 at global routing; -8.7 extracted after detailed routing, +4.7 after the swap pass, +6.6 after the ECO's route step; +6.59 (sign-off, func) | 0 (sign-off) | -1.77 after the ECO's route step, +5.87 after the hold swaps; +5.9 (sign-off, FF) | 0 (global routing) | 0 after detailed routing and after the ECO's route (1,091 violations in its first pass, 0 after four more) | 171,388 synthesized | 26,551 um2 of cells (sign-off record) | route-12.rst |
| route-13 | RTL of 0f7eb6f (BIST start mend), `make signoff` at aa2adf4 (clock leaf split in the ECO's route step) from an empty build folder in a fresh clone | final database: the ECO's second route try routed clean, hold swaps on three flops; whole sign-off run started, machine shut down before its verdict, build folder lost | -93.9 after placement (-4.63 after repair); -10.68 at global routing; -8.7 extracted after detailed routing, +4.7 after the swap pass (route-12's figures), +6.5 after the ECO's route step, +6.53 (final report) | | +6.2 extracted after detailed routing, -7.06 after the ECO's route step, +2.93 after the hold swaps | 0 (global routing) | 0 after detailed routing; the ECO's route: 1,979, 257, then DRT-1231 in its second optimization pass; second try 2,095, 285, 211, 2, 0 | 171,388 synthesized | | route-13.rst |
| route-14 | RTL of 0f7eb6f (BIST start mend), `make signoff` at 69d5e32 (third DRT-1231 pin named ahead in `flow/eco.mk`) from an empty build folder in a fresh clone | whole sign-off run SIGNOFF FAIL: clocks passes; the split buffer and its net share one name, which fails the netlist's read in 7 checks and parasitics; not signed off | -93.9 after placement (-4.63 after repair); -10.68 at global routing; -8.7 extracted after detailed routing, +4.7 after the swap pass (route-13's figures) | | +6.2 extracted after detailed routing | 0 (global routing) | 0 after detailed routing (56,702, 6,811, 4,443, 136, 0) | 171,388 synthesized | | route-14.rst |
| route-15 | RTL of 0f7eb6f (BIST start mend), `make signoff` at b3ca406 (split net named apart from its buffer) from an empty build folder in a fresh clone | GDS; whole sign-off run SIGNOFF PASS; own scripts pass; release 1.2 | -93.92 after placement (-4.63 after repair); -10.68 at global routing; +6.53 (final report); +6.53 (sign-off, func) | 0 (sign-off) | +2.9 (sign-off, FF) | 0 (global routing) | 0 after detailed routing and after the ECO's route (2,095, 285, 211, 2, 0) | 171,388 synthesized | 57.8% final with macros | route-15.rst |
