.. ----------------------------------------------------------------------
.. r06_rectangle_fill.rst  :  design rules of the rectangle metal fill
.. ----------------------------------------------------------------------

==========================================
R06 Design rules of the rectangle fill
==========================================

1. Run
======

R05 failed only on the design rules of its Metal2 to Metal4 fill. The fill
script was changed twice and run each time on R05's sealed GDS, the layout
otherwise unchanged: R06a cuts each free-area piece into snapped rectangles
(commit abaecb9), and R06b merges the pieces first (commit dd896ab).
Sign-off judged each refilled GDS alone with
``signoff run signoff/doris.toml -D flow_dir=FOLDER --only drc``, where
FOLDER held the new GDS beside R05's netlist and DEF. No other check was
run on them; the other figures of R05 stand, since only fill shapes
changed.

2. Cause and fix
================

The R05 fill took its pieces straight from the free area, opened to 1 um
and cut into 3 um squares. A piece kept every step and 45-degree edge of
the area around it: stepped pieces measured under 1 um across a corner
(MxFil.a1), 45-degree edges beside the corner cells and the seal ring came
under 0.42 um from the layer's shapes (MxFil.c) and off the 5 nm grid, and
a thin no-fill shape could leave two pieces 15 nm apart (MxFil.b). Each
piece now gives up to three rectangles: the largest slab of its
horizontal or vertical decomposition, snapped inwards to the grid and at
least 1 um on each side, then the largest in what is left 0.45 um clear
of it. A last check drops any rectangle nearer than 0.45 um to another or
to the layer's shapes. Metal2 and Metal3 pieces stand 0.5 um apart, Metal4
pieces 1 um, to keep Metal4 under the 60% global limit.

R06a still gave width markers. Opening the free area by 1 um leaves the
two sides of a narrow neck as two polygons that overlap at the neck, and
their rectangles joined into stepped shapes. R06b merges the pieces after
the opening. The merged fill of each layer was counted on both GDS files
by a short script, not by the deck:

=========  ==============================  ==============================
layer      shapes not rectangles, R06a     shapes not rectangles, R06b
=========  ==============================  ==============================
Metal2     501                             0
Metal3     277                             0
Metal4     37                              0
=========  ==============================  ==============================

In both, every rectangle is at least 1 um wide, every shape's outline box
lies on the 5 nm grid, and no two shapes are nearer than 0.42 um.

3. Result
=========

R06a's drc check (commit abaecb9) was stopped after every deck but the
front-end one had finished, to free the machine for R06b; that deck's
rules (the poly and diffusion fill among them) see the same shapes as in
R05, where they passed. The finished decks gave:

::

    density     0 markers; Metal2 49.89%, Metal3 55.39%, Metal4 54.19%
                (limits 35 to 60%), GatPoly 15.87% (at least 15%)
    wells       0 markers
    back end    806 Pad.fR markers inside the pad cells, which sign-off
                does not count; no fill marker
    extra       M2Fil.a1 564, M3Fil.a1 376, M4Fil.a1 56; nothing else

R06b's drc check (commit dd896ab) was still running its front-end and
latch-up decks when this record was written, and its verdict is not
known; those decks see the same shapes as in R05, where they passed. The
decks that had finished gave:

::

    density     0 markers; Metal2 49.86%, Metal3 55.37%, Metal4 54.19%,
                GatPoly 15.87%
    wells       0 markers
    back end    806 Pad.fR markers inside the pad cells, not counted;
                no fill marker
    extra       0 markers (every fill width, space and grid rule)

No fill rule fails on R05's layout with this fill. A whole sign-off run
of the new fill is still to be made; ``make signoff`` now builds it.
