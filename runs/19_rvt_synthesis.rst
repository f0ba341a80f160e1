Run 19: synthesis in RVT alone (trial, not kept)
================================================

The revised power plan maps synthesis to RVT alone and leaves LVT and SLVT to
timing repair. The trial ran the chain of run 18 with the threshold stage
from synthesis, with the LVT Liberty taken out of synthesis only (the flow's
repair keeps RVT and LVT), in a separate build folder.

==========================================  ==============  ==============
Before the threshold stage, router's timer  RVT and LVT     RVT alone
==========================================  ==============  ==============
LVT cells in the synthesized netlist        7,158           0
setup at SS                                 +23.7 ps        +19.6 ps
hold at FF                                  +5.4 ps         -1.5 ps
==========================================  ==============  ==============

Repair after the tree ended at +0.03 ps against -12.1 ps with both
thresholds, but the routed layout missed hold at FF by 1.5 ps, and the
threshold stage, which may not lower any path below its floor, stopped on
three paths under that floor that hold no swapped cell (FLW-0960). The trial
was not carried on. Synthesis keeps RVT and LVT, and the threshold stage
raises what repair and synthesis left in LVT where slack allows. This is
listed as open against the plan.
