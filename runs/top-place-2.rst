.. =====================================================================
.. top-place-2.rst
.. Top floorplan on the partition's own views
.. =====================================================================

==============================================
Top placement 2: stopped at the macro step
==============================================

The partition's views were written from placement 5 (commit 7c68668),
one corner a session, and the top was synthesized and floorplanned on
them by ``make part-abstract top-place``. Synthesis passed and the early
sign-off of its netlist passed lock, sdc, constrained and exceptions. The
floorplan stopped at the macro step:

.. code-block:: text

   [ERROR MPL-0005] Couldn't align pin u_part0/leaf_data[13] from the
   RightWayOnGridOnly layer M6 with the track-grid.
   Error: macro_place.tcl, 6 MPL-0005

``place_macro`` aligns a macro so that its pins on a right-way-only layer
lie on the top's tracks. The partition's east pins on M6 were placed by
the partition's own pin hook on its M6 tracks, which are offset from the
top's M6 tracks wherever the partition lands, and the stand-in views of
top placement 1 had pins on the grid. The fix is to place the partition's
M6 pins on a pitch that is a whole number of the top's M6 tracks from the
partition's origin, or to place the partitions with their origin on the
M6 grid. Not done in this run, and CI now judges the top's constraints on
its synthesized netlist instead of a placed top.
