Extra DRC rules
===============

The kit's extra DRC rules ran through ``signoff run ... --only drc -j 4`` on
copies of the two sign-off configurations without ``extra_rules = false``,
one layout at a time, on the GDS files of the release 1.1 build (commit
aa88c03), named xdrc11 here. ``signoff`` splits the extra rules into six
decks and runs the main decks (front, wells, back) beside them. Each deck is
one KLayout process on one thread. The decks did not have the machine to
themselves: beside them ran the development build of release 1.2 (up to two
OpenROAD sessions of 4 threads, the project's checks, and the sign-off of the
base metal revision with 4 jobs), each with its OOM score raised so that it,
and not a deck, would be stopped if memory ran out. Once the memory did run
out, when a second set of sign-offs was started by mistake beside them, and
the kernel stopped a sign-off, not a deck. No deck was stopped.

Release 1.1 base (``13_final.gds``)
-----------------------------------

The run took 11,102 s and ended with ``PASS drc 3 of 3 items passed``. No
deck reported a marker.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - extra0
     - 194 well, implant, contact, seal ring, pad and device rules
     - 10,740 s
     - 0
   * - extra1
     - LU.a
     - 660 s
     - 0
   * - extra2
     - LU.d
     - 1,300 s
     - 0
   * - extra3
     - LU.d1
     - 1,227 s
     - 0
   * - extra4
     - LU.c, LU.c1
     - 8,098 s
     - 0
   * - extra5
     - 93 metal rules
     - 672 s
     - 0
   * - front, wells, back
     - main rules
     - 547 s, 355 s, 529 s
     - 0

.. code-block:: text

   Number of DRC errors for maximum rule set: 0
   2026-12-25 08:55:14 +0000: Memory Usage (5922704K) : KLayout DRC run for maximum ruleSet completed in 10740.31 seconds
   extra-drc: slice_compositor_extra_drc exit 0 after 11102 s

No front-end or latch-up error is found on the base's 1.1 layout, so the base
layers that release 1.2 keeps need no fix.

Release 1.1 interface ECO (``16_eco_final.gds``)
------------------------------------------------

The run started at the end of the base's. When this record was written its
two long decks had run 9,067 s (2 h 31 min) and not finished, so LU.c, LU.c1
and the well and front-end rules are still unchecked on this layout. Every
deck that finished reported no marker.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - extra0
     - 194 well, implant, contact, seal ring, pad and device rules
     - unfinished after 9,067 s
     - unchecked
   * - extra1
     - LU.a
     - 697 s
     - 0
   * - extra2
     - LU.d
     - 1,375 s
     - 0
   * - extra3
     - LU.d1
     - 1,330 s
     - 0
   * - extra4
     - LU.c, LU.c1
     - unfinished after 9,067 s
     - unchecked
   * - extra5
     - 93 metal rules
     - 795 s
     - 0
   * - front, wells, back
     - main rules
     - 720 s, 498 s, 641 s
     - 0

The interface ECO's base layers differ from the base's only by its
repeaters and the filler cells around them, so the base's clean result
covers the rest of this layout's front end, but not those cells. The two
decks need a session of their own of at least three hours.

Release 1.2 layouts
-------------------

Not run. The 1.2 release run (commit b9ed551) wrote ``17_metal.gds`` and
``18_eco_metal.gds``; the extra rules need about three hours on each, with
nothing beside them, and no session has held that time yet. The digest
checks of that run hold both layouts' base layers to the 1.1 release
databases.
