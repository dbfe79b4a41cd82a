slice-ir-1: the slice's VSS rails beside the SRAMs
==================================================

In slice-signoff-3 VSS dropped 1.41% against the slice's 0.3% share, while
VDD stayed within it. The worst points lay along one rail at y = 144.72 um,
from x = 48 to 90 um and 110 to 155 um, where the rows above had been cut
for a tag macro (``ir/VSS.voltage.csv``: 9.885 mV at
``clkbuf_2_2_0_u_front.g_port[0].c2_clk``, rising towards the middle of each
span and near 0 at its ends). That rail is the row edge at the macro's halo,
and the SRAM grid's halo ended exactly there, so the core grid's M5 straps
stopped short of it and it was fed only from its ends. The VDD rails at the
macros' edges happened to lie inside the core grid. The SRAM grid's halo is
now half the row cut (commit a9fc963).

Both global route databases were read in OpenROAD's own analysis with the
slow libraries, ``flow/ccu_slice/func.sdc``, ``set_power_activity -input
-activity 0.2``, ``set_power_activity -global -activity 0.2`` and
``analyze_power_grid -net VDD`` and ``-net VSS``, fed at the slice's M6
strap pins. The figures compare the two runs. They are not the sign-off's,
which uses the typical corner and the bench's activity.

.. list-table::
   :header-rows: 1

   * - Database
     - VDD worst drop
     - VSS worst drop
   * - slice-route-4, ``5_1_grt.odb``
     - 0.27%
     - 1.71%
   * - slice-route-6, ``5_1_grt.odb``
     - 0.23%
     - 0.21%

The sign-off check of the routed slice has not run on slice-route-6.
