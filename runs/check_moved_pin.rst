Floorplan check on a moved pin
==============================

To see that the floorplan check fails on a bad layout, a copy of the placed DEF had ``sec_valid`` moved from
the west edge to the east edge, and nothing else changed::

    ( 120 17004 ) N -> ( 324474 17004 ) N

``scripts/check_floorplan.py`` on that copy exits with status 1::

    pins
      FAIL sec_valid is on the east edge, west expected
    check_floorplan: 1001 passed, 1 failed

On the unchanged DEF the same command passes all 1,002 checks.
