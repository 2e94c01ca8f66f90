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
the stage databases' times of the runs in `runs.rst`_, on 8 threads:

.. list-table::
   :header-rows: 1

   * - Part
     - Time
     - Source
   * - tile, synthesis to GDS and views
     - about 1 hour
     - tile-clock-1 (detailed route 11.6 minutes)
   * - top, synthesis to detailed route
     - about 5 hours
     - top-clock-route-1 (synthesis at 09:10, routed database at 14:16)
   * - top, first clock ECO round (new route of the whole top)
     - about 2.5 hours
     - top-clock-eco-1 (detailed route 2 hours 7 minutes)
   * - top, second clock ECO round (route on kept guides)
     - about 2 hours
     - top-clock-eco-2
   * - top, final stage, GDS, views
     - about 30 minutes
     - top-clock-eco-2
   * - sign-off of both levels and the own checks
     - about 1 hour
     - top-clock-eco-2

That is about 12 hours, more than one such stretch. Each stage saves a database and reruns only when
the content of its inputs changes, so a ``make signoff`` in a clone whose ``build/`` folder
outlives a stop would continue from its last finished stage when started again; that has not
been tried.

.. _runs.rst: runs.rst
