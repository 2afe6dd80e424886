Runs
====

Every layout run that decided something, newest last. Slack is at SS with
5% OCV and the specification's uncertainty. Before the clock tree, clocks are
ideal and hold is not judged.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-16/32/48
     - 9b266bc
     - synthesis
     - +4 / +6 / +1 (estimate)
     - 0
     - n/a
     - n/a
     - n/a
     - 3,098 / 4,084 / 5,172
     - sizing.rst
   * - place-32
     - 9b266bc (RTL before 48 entries)
     - detailed placement
     - +92
     - 0
     - n/a
     - none seen
     - n/a
     - 4,084 (synthesis)
     - sizing.rst
   * - place-48
     - be17204
     - detailed placement
     - +12
     - 0
     - n/a
     - none seen
     - n/a
     - 6,065
     - place_48.rst
