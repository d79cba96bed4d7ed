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

The layouts were rebuilt from an empty build folder at commit 8f17c36, whose
stage inputs equal those of release 1.2 (b9ed551), and both digest checks
passed against the 1.1 release databases. The extra rules ran with the
recipe of ``make extra-drc-metal``, by hand, both layouts side by side with
``-j 3`` each (one KLayout process a deck). Until 05:03 the interface ECO's
layout build, the hand-off views and a CI run shared the machine with them,
and the short decks ran 1.3 to 1.7 times as long as on the 1.1 base layout.

Release 1.2 base (``17_metal.gds``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every short deck finished with no marker, the 93 metal rules, which cover
the metal change, included. LU.c, LU.c1 and the well and front-end rules did
not finish: ``signoff`` stopped both long decks at its 180-minute time-out,
and ended with ``ERROR drc 2 of 3 items passed`` after 11,320 s (``klayout
had not finished after 180 minutes``). On the 1.1 base layout extra0 took
10,740 s, just inside that limit. The two decks are unchecked on this
layout and need a run with the machine alone.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - extra0
     - 194 well, implant, contact, seal ring, pad and device rules
     - stopped at 10,800 s
     - unchecked
   * - extra1
     - LU.a
     - 881 s
     - 0
   * - extra2
     - LU.d
     - 1,920 s
     - 0
   * - extra3
     - LU.d1
     - 2,022 s
     - 0
   * - extra4
     - LU.c, LU.c1
     - stopped at 10,800 s
     - unchecked
   * - extra5
     - 93 metal rules
     - 1,019 s
     - 0
   * - front, wells, back
     - main rules
     - 807 s, 526 s, 734 s
     - 0

The digest check holds every instance of this layout to the 1.1 base
database, whose every deck ran to the end with no marker (above), so only
the metal change is new here, and its metal rules are clean.

Release 1.2 interface ECO (``18_eco_metal.gds``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every deck that finished reported no marker, the 93 metal rules, which
cover the metal change, included. The two long decks were stopped after
3,188 s, so that the base's long decks could finish within the session, and
LU.c, LU.c1 and the well and front-end rules are unchecked on this layout.
``signoff`` ended with ``ERROR drc 2 of 3 items passed`` (the stopped decks)
after 5,793 s.

.. list-table::
   :header-rows: 1

   * - deck
     - rules
     - time
     - markers
   * - extra0
     - 194 well, implant, contact, seal ring, pad and device rules
     - stopped after 3,188 s
     - unchecked
   * - extra1
     - LU.a
     - 1,079 s
     - 0
   * - extra2
     - LU.d
     - 2,068 s
     - 0
   * - extra3
     - LU.d1
     - 1,739 s
     - 0
   * - extra4
     - LU.c, LU.c1
     - stopped after 3,188 s
     - unchecked
   * - extra5
     - 93 metal rules
     - 939 s
     - 0
   * - front, wells, back
     - main rules
     - 792 s, 551 s, 700 s
     - 0

The metal change adds and removes no cell, and the digest check holds every
instance of this layout to the 1.1 interface ECO database. Its front end is
therefore that of the 1.1 interface ECO layout, whose long decks are
unchecked too (above).
