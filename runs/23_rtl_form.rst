Run 23: the posterior's form for the rtl check (not completed)
==============================================================

The release run's rtl check could not read the RTL (run 22): the engine's
posterior array had a write port on each of its ten gated column clocks, and
the check's reader maps a memory with one clock only. Commit c87bb1d made
each column a register of its own inside its gated block, with the array as
wires. A read of the RTL with the same reader commands (read_slang,
``memory_collect``, ``memory_map``) then left no memory cell, the decoder's
unit bench passed 374 of 374 and the twelve bench runs passed.

The layout from that RTL did not complete. Before the threshold stage the
router's timer read +28.0 ps of setup at SS and +6.1 ps of hold at FF. The
stage swapped 16,396 storage flip-flops and raised 8,227 repair cells, then
found one path under its floor that held no swapped cell: in the first round
three cells went back, in the second none could. Two changes to the stage
were tried in this run and did not clear it: taking back swapped cells on the
nets of such a path as well, and a setup floor 2 ps under the worst path of
the layout. The path was not read before the session's time ran out.

The RTL change and both changes to the stage were taken back (commit
fd7e87f), so the sources are again those of the release, whose layout the
flow completes. The rtl check stays open: its fix is known, and the threshold
stage's floor on this layout needs the failing path read first.
