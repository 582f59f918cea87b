.. ============================================================================
.. E1_engine_synthesis.rst : first synthesis of the engine
.. ============================================================================

==================================
E1. First Synthesis of the Engine
==================================

The engine was synthesized by ORFS at the slow corner (``CORNER = WC``), with
an empty adder map, ``SYNTH_ARGS = -noabc``, LVT first and ``DFFHQx4`` barred.
The report gives the following.

::

    64002 1.21E+04 cells
    Chip area for module '\spgemm_engine': 12072.528120

Against the plan the counts compare as below.

=====================  ==========  ==========
Item                   Plan        Measured
=====================  ==========  ==========
Engine cells           28,000      64,002
Standard-cell area     4,300 um2   7,900 um2
Macro area             4,172 um2   4,172 um2
=====================  ==========  ==========

A hierarchical trial synthesis puts about 15,700 cells in each lane (lane
stages 1 to 6 about 8,000, merge about 7,700, with three extended aligned
adders of about 1,800 cells each) and about 10,000 in shared logic, of which
the B column buffers take 4,700.

Decision. ``LANES`` stays at 4. Three lanes would still give about 57,000
cells and need 96 row steps a pair (1,536 cycles) against the goal of 1,024,
and 96 accumulator words a lane, more than the 64-word regfile holds. Five
lanes still need four column slots, so they add area and no throughput. The
plan's estimate is corrected instead: the engine is about 56,000 to 64,000
cells, within the sign-off size bar of 1.5 times the locked 56,000.

The count stays high because of the numerics. Every partial sum is
normalized after each addition, which the second review asked for, and the
merge holds a 10-entry queue of extended values a lane.

Not checked here: timing (placement, run E2), and the cell count of other
synthesis scripts (ABC mapping gave 44,076 cells in a quick unbuffered map,
which was not taken through placement).
