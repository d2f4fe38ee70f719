.. =====================================================================
.. part-signoff-11.rst
.. Partition sign-off 11: the fix stage's layout with today's benches
.. =====================================================================

=====================================================================
Partition sign-off 11
=====================================================================

The partition's layout is that of partition fix 1 (runs/part-fix-1.rst),
which partition sign-off 9 passed at commit a5dcc37. The partition's
bench runs through the top's testbench and RTL, which changed since:
the split leaf path (commit 29bafc8), the configuration write relay and
the ports' reset copies (d3b910c), the batch size in the intake and the
alarm branch registers (1c47fc0) and the alarm test's checks (d2da622).
The whole sign-off therefore ran again.

``make signoff-part NUM_CORES=6`` in the clean clone of the record build
at commit d2da622, the partition's stages left as built (their
signatures unchanged):

.. code-block:: text

   SIGNOFF PASS rte_part: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The figures equal sign-off 9's: setup +5.5 ps at SS in functional mode,
hold +4.934 ps at FF, 46.263 mW, 69,190 cells after synthesis,
450,796 um of wire. The mutants' draw:

==========  ====================  ===========================================
Draw        Caught                Survivors
==========  ====================  ===========================================
all         28 of 30 (90.0% by    ``list_mgr.sv:247`` (bit 46 of the free
            the design's own      map's release value inverted),
            bench alone)          ``list_queue`` ``entry_valid`` of a popped
                                  word stuck at 1
control     18 of 20 (85.0% by    ``part_ctrl.sv:271`` (``writes_left``),
            the design's own      ``part_ctrl.sv:125`` (``!needs_chunks``
            bench alone)          inverted)
==========  ====================  ===========================================

The survivors are the four that the README lists and analyses;
sign-off 9's fifth, ``chunk_allocator.sv:63``, was not drawn. The run
took 24 minutes at six jobs beside trial routes of the top
(runs/top-cts-13.rst). An earlier run at commit d3b910c
(partition sign-off 10, five jobs) also gave SIGNOFF PASS with 29 checks.
