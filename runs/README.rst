Runs
====

One row for each run that decided something. Timing is setup at SS in full
rate (5% derates, 24 ps uncertainty, ideal clocks before the tree); hold is
at FF. Overflow and DRC count stay empty until routing.

====  =================  =========  ========  =========  ========  ========  ===  =======  ==============================
Run   Stage reached      Commit     WNS (ps)  TNS (ns)   Hold      Overflow  DRC  Cells    Record
====  =================  =========  ========  =========  ========  ========  ===  =======  ==============================
01    synthesis          d56cfd1    --        --         --        --        --   90,311   `01_lanes.rst`
02    detailed place     2938ea9    -94.9     -17.3      -7        --        --   91,376   `02_first_placement.rst`
03    global place       8028864    -233.8    -143.3     --        --        --   87,912   `03_one_lane.rst`
04    detailed place     78e8c43    -71.0     -1.0       --        --        --   89,275   `04_engine_stages.rst`
05    mutants            394a27d    --        --         --        --        --   --       `05_mutants.rst`
06    detailed place     843652e    -68.1     -0.08      --        --        --   88,815   `06_synthesis_margin.rst`
07    clock tree         2afa3fb+   -579.3    -91.5      3,606 f   --        --   --       `07_trial_tree.rst`
08    clock tree         2afa3fb+   -516.9    -73.1      724 f     --        --   --       `08_clock_tree.rst`
09    global route       4877918+   +31.2     0          +8.3      147       --   89,704   `09_tree_repair.rst`
10    mutants            80bb616    --        --         --        --        --   --       `10_mutant_tests.rst`
11    final database     ca0a415    +36.7     0          +6.8      147       0    89,716   `11_detailed_route.rst`
12    sign-off (part)    9cb2c82    +42.3     0          +6.9      --        0    89,716   `12_signoff.rst`
13    final database     3ce1bb9    +32.7     0          --        --        0    91,477   `13_rebuild.rst`
14    whole sign-off     43baffd    +37.2     0          +8.2      224       0    91,477   `14_whole_signoff.rst`
15    final database     adcf17a+   +30.0     0          --        92        0    90,213   `15_clock_gating.rst`
16    final database     b7a9146    +31.0     0          --        87        0    90,853   `16_engine_gates.rst`
17    threshold trial    1c40438    +8.5      0          +6.7      --        --   91,477   `17_threshold_trial.rst`
18    final database     3931451    +23.8     0          --        83        0    90,853   `18_gate_rows.rst`
19    final database     (trial)    +19.6     --         -1.5      --        --   --       `19_rvt_synthesis.rst`
20    final database     0efc834+   +20.8     0          +1.5      --        0    90,853   `20_threshold_stage.rst`
21    mutants            e9082be    --        --         --        --        --   --       `21_mutant_tests.rst`
22    release 1.0        7406a45    +20.8     0          +1.5      --        0    90,853   `22_release.rst`
23    threshold stage    c87bb1d    +28.0     --         +6.1      --        --   --       `23_rtl_form.rst`
24    mutants            bb7bb96    --        --         --        --        --   --       `24_mutant_tests.rst`
25    release 1.1        8a9290f    +26.2     0          +6.7      149       0    90,853   `25_release.rst`
26    threshold stage    d824881    +19.5     0          +9.0      --        --   90,853   `26_leakage.rst`
27    release 1.2        63876e6    +17.0     0          +7.7      --        0    90,853   `27_release.rst`
28    synthesis          8a84891    --        --         --        --        --   83,879   `28_decoder_breakdown.rst`
29    clock tree         a2cebda    +41.9     --         +4.1      --        --   --       `29_*.rst` (three records)
30    final database     45ab2ae+   +30.0     0          +6.3      --        --   84,012   `30_recovery_trial.rst`
31    release 1.3        673d389    +0.9      0          +9.4      --        0    83,702   `31_release.rst`
32    final database     3089e64    +19.4     0          +2.1      --        --   --       `32_unit_gates.rst`
33    final database     8aecb12    +28.5     0          +10.0     --        --   83,702   `33_clock_structure.rst`
34    intent checks      e7c0fd7    --        --         --        --        --   --       `34_survivor_intent.rst`
35    release 1.4        8662af8    +10.1     0          +7.2      --        0    83,698   `35_release.rst`
36    whole sign-off     634d144    +16.1     0          +7.2      --        0    83,532   `36_release.rst`
37    release 1.5        e57b3a3    +20.8     0          +1.1      --        0    83,532   `37_release.rst`
38    release 1.6        106bb50    +15.4     0          +7.2      --        0    84,572   `38_release.rst`
39    release 1.7        632f2e4    +14.1     0          +9.7      --        0    84,572   `39_release.rst`
====  =================  =========  ========  =========  ========  ========  ===  =======  ==============================

``signoff.csv`` holds the main figures of the last recorded sign-off run
(run 39, the release 1.7 run); the sign-off command writes it with
``--record`` and compares later runs with it.

Cells are those of the synthesized netlist, SRAMs included. A commit with a
``+`` carried RTL edits that were in progress. Runs 07 and 08 are before any
repair after the tree; their hold column counts failing endpoints. Overflow
counts edges over their adjusted capacity, none short of real tracks.
