Run 03: one lane
================

The flow ran again after LANES became 1 (commit 8028864). Synthesis gave
87,912 cells. Global placement read -233.8 ps and -143.3 ns: 2,512 endpoints
failed, 2,268 of them in ``u_ncp.u_engine`` at up to -233.8 ps, against -165
in run 02. The engine had meanwhile taken NCP preemption of the PLC decode and
a schedule looked up a cycle ahead, which lengthened its posterior update path.

==================  =======  ==========
Unit                Failing  Worst (ps)
==================  =======  ==========
u_ncp.u_engine        2,268  -233.8
u_extract.u_select      165  -63.2
extractor lane           16  -46.4
u_ncp.u_reader            3  -41.2
in_ready                  2  -34.7
==================  =======  ==========

The ``in_ready`` port fails by 32 ps because its register is ANDed with
``port_block`` and the reset, whose registers sit in the clock unit at the
south edge. Fix that followed: the engine's column read, rotation and
posterior write each got a stage (run 04).
