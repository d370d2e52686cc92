Releases
========

Each release names the commit whose sources made its figures and the runs that judged it.
A release is marked here rather than by a tag. Release 1.0 stays buildable: ``make
signoff`` rebuilds its database from ``rtl/`` and the flow scripts before it builds the 1.1
ECO on top.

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
     - signoff-3 (SIGNOFF PASS), own-checks-3, release-2 (``--release``, SIGNOFF PASS)
     - superseded by 1.1; still rebuilt by ``make signoff``
   * - 1.1
     - commit 96eaa74
     - eco1-2, the functional ECO on the route-10 database (``make eco1``)
     - eco1-c (SIGNOFF PASS), own-checks-eco1-1, release-3 (``--release``, SIGNOFF PASS)
     - current
