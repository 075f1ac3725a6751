=======================
Neurosynaptic Core Tile
=======================

The neurosynaptic core tile holds 512 leaky integrate-and-fire compartments
of an eight-tile neuromorphic research chip in sky130, and is built for
76 MHz, with a 79 MHz revision made by timing ECO. Its design, floorplan and
clocking are given in the Neurosynaptic Core Tile Specification, what is seen
at its ports and registers in the Neurosynaptic Core Tile Interface, and the
findings against the plan with their fixes and tests in the Design Review of
the Plan.
