Release 1.0
===========

Status: **not made**. No ``make signoff`` has run from a clean clone to the end, and the block
is not signed off, so no commit is named as release 1.0.

What the release run is
-----------------------

``make signoff`` (``scripts/signoff.sh``) builds both levels from an empty ``build/`` to GDS and
hand-off views, runs ``signoff run`` on the tile and then on the top, runs the project's own
checks (scan shift at both levels, the four-state simulation, flat timing, clock tree, idle
power, SLVT share, slots and floorplan), then ``make handoff``, ``make handoff-check`` and
``make reports``. It prints one ``PASS`` or ``FAIL`` line a step and a last line
``N passed, N failed``.

Why it has not run
------------------

Runs on this machine are stopped after at most eight hours, and a stop ends every run. From
the stage databases' times of the runs in `runs.rst`_ and of the started run below:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Source
   * - tile, synthesis to GDS and views
     - 35 minutes on four cores
     - the started release run below (``PASS tile_build (2108 s)``)
   * - top, synthesis to global route
     - 17 minutes on four cores
     - the started release run below (synthesis netlist at 03:08:58, ``5_1_grt.odb`` at 03:25:05)
   * - top, detailed route
     - about 2 hours
     - top-clock-route-1
   * - top, three clock ECO rounds (the first a new route of the whole top, the others on kept
       guides)
     - about 2.5, 2 and 2 hours
     - top-clock-eco-1, top-clock-eco-2, top-clock-eco-3
   * - top, final stage, GDS, views
     - about 20 minutes
     - top-clock-eco-3
   * - sign-off of both levels and the own checks
     - about 1 hour
     - top-clock-eco-3

That is about 11 hours, more than one such stretch. Each stage saves a database and reruns
only when the content of its inputs changes, so a ``make signoff`` in a clone whose ``build/``
folder outlives a stop continues from its last finished stage when started again.

A started run
-------------

A clean clone of commit 5c60d25 ran ``make signoff`` from an empty ``build/`` at 02:33, with
an empty ``HOME`` and its processes pinned to four cores, beside the closure run
top-clock-eco-3. It printed::

    PASS tile_build (2108 s)

and its top reached global route (``5_1_grt.odb``). Its detailed route was stopped at about
03:34, 9 minutes in, because with the closure run's route beside it the two held 41 of the
machine's 47 GB and a route peaks at about 24 GB. It has not been started again, so it gives
no verdict; its folder was kept outside the repository.

.. _runs.rst: runs.rst
