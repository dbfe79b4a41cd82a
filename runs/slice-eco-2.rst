slice-eco-2: the routed repair on the slice of slice-route-4
===========================================================

The ECO stage (``flow/common/route_eco.tcl``) ran with its repair on, in a
build folder of its own, on the routed slice of slice-route-4 and its
extracted wires, at 8 threads. ``flow/ccu_slice/eco_settings.tcl`` was
copied with ``eco_repair`` set to 1 and nothing else changed.

Repair
------

On the routed wires (``5_3_eco_before``) the slice read -75.2 ps of setup
and -33.4 ps of hold, as sign-off did (slice-signoff-3). The repair buffered
110 nets over the slew and capacitance limits at their drivers, resized 27
buffers over the limits, resized 37 cells for setup (9 larger, 28 to a
faster threshold voltage) and added 701 hold buffers, which keep 10 ps of
hold margin. With the changed nets estimated from global route, the result
read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed, before
     - Estimate after the repair
   * - Setup WNS, TNS at SS
     - -75.2, -8,160 ps
     - 0.0, 0 ps
   * - Hold worst, TNS at SS and FF
     - -33.4, -79 ps
     - +10.0, 0 ps

So the slice closes on paper with 811 new cells. 1,742 nets were unrouted
to be routed again.

Routing
-------

The router did not finish. The first attempt stopped with ``DRT-1231`` on
``u_front.g_entry\[4\].data\[6\]$_DFF_P_/D``, a pin that a new neighbour
had cut off from its access points. Its net was unrouted and the router
started again. The second attempt left 11,154 violations after its first
pass and 4,331 after its second, then stopped with ``DRT-1231`` on
``u_home.response\[5\].held\[59\]$_DFF_P_/D``. The third attempt was
stopped by hand after 70 minutes in all, so no database was saved and the
signed-off slice remains that of slice-route-4. The first attempt of the
stage ran beside the sign-off run and was killed for memory (25 GB).

What follows
------------

The router meets new cells in the middle of routed wires at every attempt.
Two changes are open: legalize the new cells with room around them and
find every pin without an access point before routing, and, failing that,
remove every signal wire after the repair and its incremental global
route, and route the whole slice again (98 minutes at 10 threads in
slice-route-4), as a scripted stage of the ECO.
