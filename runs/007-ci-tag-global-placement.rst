Continuous integration through the tag's global placement
=========================================================

``make ci`` runs ``flow/ci_place.sh``, which takes the tag partition through
global placement in a variant of its own (``ci``) and then holds the database
to four rules and to the floorplan check. The script fails when the SDC names
an object that does not exist, when ``check_setup`` reports an unconstrained
endpoint or a clocking fault, when a macro is loose, off the grid, outside the
core, on a row or on another macro, and when a supply pin is off its net or a
supply grid is in pieces.

The patterns come from OpenSTA's own warnings. A temporary SDC that named a
missing port and a missing pin on the placed bank gave::

    [WARNING STA-0366] port 'nonexistent_port' not found.
    [WARNING STA-0363] pin 'nothing/here' not found.
    [WARNING STA-0471] no valid objects specified for -from.
    Warning: There are 6001 unconstrained endpoints.

The first trial of the checks ran on the tag's own global placement and failed
on its supplies::

    ci: FAIL   supply pins              7600 unconnected place9470/VDD, place9470/VSS, ...
    [WARNING PSM-0038] Unconnected shape on net VDD at (1.497um, 2.876um) - (1.659um, 2.894um), layer: M1.

The ``place*`` cells are buffers from the timing-driven passes of global
placement, added after the grid had connected its cells. The scan stitching
hook and the placement repair hook now end with ``global_connect``. The
unconnected shapes were the supply pins of cells that global placement leaves
off the rows, so the grid is checked with ``-floorplanning`` at this stage and
the pins are checked by net instead.

The first full run of ``make ci`` from an empty variant passed in 30 minutes
on four threads, with the machine shared by other runs.

=========================  =======
Step                       Minutes
=========================  =======
synthesis (Yosys)          5.8
synthesized database       0.8
floorplan with repair      5.8
macros, taps, grid         1.8
placement without pins     2.1
pins                       0.5
global placement           4.6
checks                     1.8
=========================  =======

Because the checks do not look at timing, the floorplan's timing repair is now
skipped in this variant (``REMOVE_ABC_BUFFERS = 1``). A second run from an
empty variant then passed in 25.5 minutes, beside a four-thread placement of
the top. Its floorplan step took 2.5 minutes instead of 5.8, the flow's steps
add up to 17 minutes and the checks to about 2, and the rest was not broken
down. The aim of 20 minutes is not met yet.
