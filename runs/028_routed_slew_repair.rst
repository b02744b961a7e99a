================================
Run 028: slew repair after route
================================

Run 028 added ``repair_design -slew_margin 10 -cap_margin 10`` to the
stage after routing, on the extracted wires of the trimmed layout. By
mistake the whole flow ran again at six threads, so its layout is not that
of run 027 and no figure of it is carried forward.

The repair found 3 slew violations, resized one cell and put in 4 buffers.
After incremental routing (0 router violations) two pins still failed, one
of them the input of a new buffer, which the repair had placed at the
loads at the end of the long wire:

.. code-block:: text

   load_slew51394/A                      320.00  363.63  -43.63 (VIOLATED)
   rebuffer27943/Y                       320.00  334.88  -14.88 (VIOLATED)

The repair was taken out of the stage.
