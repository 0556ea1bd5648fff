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
