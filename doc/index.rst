=======================
Neurosynaptic Core Tile
=======================

The neurosynaptic core tile holds 512 leaky integrate-and-fire compartments
of an eight-tile neuromorphic research chip in sky130, and is built for
76 MHz, with a 79 MHz revision made by timing ECO. It is described in four
documents, listed below.

==========================================  ================================================
Document                                    Content
==========================================  ================================================
Neurosynaptic Core Tile Specification       Design, pipeline, arithmetic, floorplan,
                                            clocking, scan, power grid and ECO revision
Neurosynaptic Core Tile Interface           Ports, packets, flow control, configuration
                                            ring, registers, resets and meeting requests
Neurosynaptic Core Tile Integration Notes   Pins, supplies, clock trees, resets, port
                                            budgets, scan, hand-off views and revisions
Design Review of the Plan                   Findings against the plan, with their fixes
                                            and the tests and runs that cover them
==========================================  ================================================

The runs that measured the figures of these documents are described in the
Run Records.
