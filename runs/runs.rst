Runs
====

One row a run that decided something. Figures are read from the run's own reports; each run names the
commit and the command that made it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Command
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Instances
     - Cell area (um2)
   * - Trial placement (``trial_placement.rst``)
     - 5fac726
     - ``make ci`` in a clean clone
     - detailed placement, global route for congestion
     - +26.3 (func, SS, ideal clocks)
     - 0
     - not timed (no clock tree)
     - 0
     - not routed
     - 95,257 placed (84,782 synthesized)
     - 11,956 synthesized standard cells
   * - First route (``first_route.rst``)
     - 8a99966
     - ``make route LAYOUT_THREADS=8`` in a clean clone
     - detailed route and fill, GDS
     - +101.4 (SS, extracted); sign-off +111.2
     - 0
     - +10.5 (FF); sign-off +9.4
     - 0
     - 0 (router's checker)
     - 99,673 with taps
     - 17,794.6 with SRAMs
   * - Second route (``second_route.rst``)
     - 7e7c2cf
     - ``make signoff SIGNOFF_FLAGS=--record``
     - detailed route and fill, GDS, views, whole sign-off
     - +116.0 (SS, extracted)
     - 0
     - +5.0 (FF)
     - 0
     - 0 (router's checker)
     - 96,505 with taps
     - 17,606.5 with SRAMs

The first whole sign-off run, on the first route's layout, is recorded in ``first_signoff.rst``, and the
RC correlation of that layout in ``rc_correlation.rst``.
