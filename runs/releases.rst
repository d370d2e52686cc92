Releases
========

Each release names the commit whose sources made its figures and the runs that judged it.
The repository carries no release tags, so this table is the only record of which commit
made which release. Every release stays buildable:
``make signoff`` rebuilds the 1.0 database from ``rtl/`` and the flow scripts, builds the 1.1
ECO, the 1.2 power recovery and the 1.3 timing ECO on it, and judges 1.3; ``make
signoff-1.0``, ``make signoff-1.1`` and ``make signoff-1.2`` judge the earlier ones by their
own configurations. Releases 1.0 to 1.2 were timed and signed off on the flow platform's copy
of the standard-cell Liberty, revision 0.1.3; release 1.3 on the kit's revision 0.1.4.

.. list-table::
   :header-rows: 1

   * - release
     - sources of the figures
     - database
     - sign-off and release runs
     - state
   * - 1.0
     - commit b392853 (documents at aaf171c)
     - route-10, ``make signoff`` from a clean checkout
     - signoff-3 (SIGNOFF PASS), own-checks-3, release-2 (``--release``, SIGNOFF PASS);
       signoff-4 (``make signoff`` of 83b924b from a clean checkout)
     - superseded; still rebuilt by ``make signoff``, judged by ``make signoff-1.0``
   * - 1.1
     - commit 96eaa74
     - eco1-2, the functional ECO on the route-10 database (``make eco1``)
     - eco1-c (SIGNOFF PASS), own-checks-eco1-1, release-3 (``--release``, SIGNOFF PASS);
       signoff-4 (``make signoff`` of 83b924b from a clean checkout)
     - superseded by 1.2; still rebuilt by ``make signoff``, judged by ``make signoff-1.1``
   * - 1.2
     - commit c65d085 (sign-off figures recorded at e04e8aa)
     - eco2-1, the power recovery on the 1.1 database (``make eco2``)
     - signoff-5 (``make signoff`` from a clean checkout): eco2-c (SIGNOFF PASS),
       own-checks-eco2-2; release-4 (``--release``, SIGNOFF PASS, 31 checks, nothing open)
     - superseded by 1.3; still rebuilt by ``make signoff``, judged by ``make signoff-1.2``
   * - 1.3
     - commit 7e4bbde (sign-off figures recorded at af99f9a)
     - eco3-1, the timing ECO on the 1.2 database on Liberty 0.1.4 (``make eco3``)
     - signoff-6 (``make signoff`` from a clean checkout): eco3-c, own-checks-eco3-2;
       eco3-b (the working checkout's ``--record``); release-5 (``--release``, SIGNOFF PASS, 31 checks, nothing open)
     - current
