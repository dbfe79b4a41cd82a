top-route-3: the top on the routed slice views, to post-tree repair
==================================================================

The top was rebuilt from synthesis with ``make top-route TOP_THREADS=6``
in ``build/ccu`` on the views of the routed slice of slice-route-4 (mean
register clock arrival 330.3 ps at SS and 206.4 ps at FF), with the flow
of commit 1d13dca. The run was stopped in global route at the end of the
working time, so its figures end after post-tree repair.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run time
     - Setup WNS, TNS at SS
     - Hold at SS
     - Setup WNS at FF
     - Hold at FF
   * - 3_2 global placement
     - 420 s
     - ideal clocks
     -
     -
     -
   * - 3_4 detailed placement
     - 256 s
     - +10.2 ps, 0
     - +20.6 ps
     - +165.6 ps
     - not repaired
   * - 4_1 clock tree
     - 294 s
     - -134.6, -61,284 ps
     - -132.3 ps
     - +157.3 ps
     - -93.6 ps
   * - 4_2 repair (3,800 hold buffers)
     - 891 s
     - -67.1, -10,289 ps
     - -73.0 ps
     - +144.3 ps
     - -66.2 ps

Every slice's registers came within 6.3 ps of the spine's mean arrival at
SS and FF (``reports/4_1_cts_slice_clock.txt``), behind seven BUFx12 L
stages and one SL stage on each slice's clock. After repair the top holds
46,009 cells, 2.0% of them SLVT. ``pictures/ccu_post_tree.png`` shows this
database: the crossbar fills the middle third of the spine, and the
fronthaul stages its ends.

Paths after the tree
--------------------

Before repair the worst setup paths ran from a slice's
``xbar_req_out_valid`` through its clamp into the enable of the source's
head clock gate (-134.6 ps), and from ``arr_iso`` into the same enables
(-35.6 ps). The gate is clocked 280 ps before the spine's mean and needs
83 ps of setup, so the source gates need enables from registers too, as
the home gates got in top-route-2.

After repair the worst setup endpoints are the slices' NoC write outputs
(-67.1 ps at ``noc1_wr_req_data[63]``) and the ``arr_iso`` bound
(-39.4 ps). The worst hold misses at FF are cluster inputs into the slices
(-66.2 ps at ``cluster3_req1_tag[2]``). Both kinds compare a slice's view
with the port budget counted from the SDC's mean register arrival, which
reads 883.2 ps at SS and 500.1 ps at FF here, while the clock offset script
puts the spine's registers at 901.8 and 583.7 ps. The two means differ by
18.6 ps at SS and 83.6 ps at FF, and the port budgets of the two levels
only agree once they count from the same registers. This was found at the
end of the run and is not yet explained.
