Runs
====

One row a run that decided something. Timing is at SS with 5% derate and 35 ps of setup uncertainty, on placement-estimated parasitics, with ideal clocks. Overflow and DRC count need global and detailed routing, which no run has reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2), utilization
   * - lane-place-1
     - lane
     - placement with timing repair
     - -208.1
     - -66.8
     - -11.9
     - not routed
     - not routed
     - 22,196, 57%
   * - lane-place-ci
     - lane
     - placement without repair (as CI runs it)
     - -791.1
     - -785.8
     - -11.9
     - not routed
     - not routed
     - 57%
   * - slice-place-1
     - slice (top strip, lanes by their placed abstract)
     - placement with timing repair
     - -610.9
     - -112.2
     - +1.0
     - not routed
     - not routed
     - 188,754, 77%
