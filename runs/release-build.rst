Release build from a clean checkout
===================================

The release build runs ``make signoff`` in a fresh clone of the repository with an empty build folder, at eight threads. It began at commit 2fcc7f0. The slice's clock stage of commit a5e0384 was taken in before any slice stage had run, and the build was started again at commit 19d1db0 (below). The lane's stages and the slice's synthesis read the same file contents at all three commits, so their results stand. Every stage ran once from an empty folder.

The first start passed ``--release --record`` to both sign-off runs. The command refused the lane's run:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

``make signoff`` now records (``SIGNOFF_FLAGS=--record``), and ``make release`` runs both levels' release bars afterwards, each in a folder of its own. The build was stopped in the slice's route stage and started again with ``SIGNOFF_FLAGS=--record``, which took every finished stage from its stamp.

Lane
----

The lane was built from synthesis (55,338 cells) to GDS. It is not the same layout as lane-route-7: the routed netlists differ, and the finish stage's own report gives +4.2 ps of setup against +3.4 ps. Its ECO repair took 38 of 43 drivers over the slew limit one size up, inserted 10 slew buffers and 3 hold buffers, and routed 199 changed nets again.

Its whole sign-off run lane-signoff-7 (``--record``):

::

   SIGNOFF PASS lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - lane-signoff-6 (lane-route-7)
     - lane-signoff-7 (release build)
   * - setup at SS
     - +3.4 ps
     - +4.2 ps
   * - hold at FF
     - +1.0 ps
     - +0.3 ps
   * - IR drop
     - 0.27%
     - 0.27% (1.89 mV at the symbol list memory)
   * - utilization
     - 55.6%
     - 56.0% (die 41,887 um\ :sup:`2`)

Slice
-----

The slice's stages were running when this record was written: floorplan, placement and clock stage were done, and the route stage ended setup repair at -15.1 ps with hold at -69.4 ps over 476 endpoints before hold repair. The slice's sign-off run, the simulations, flat timing, the budget report, the design targets, the hand-off views and both release runs are still to come.
