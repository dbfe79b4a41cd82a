upf-check-2: the UPF on top-route-9 after the tree
==================================================

``scripts/upf_check.py`` ran on a netlist written with ``write_verilog``
from top-route-9's ``4_cts.odb`` (the database after the tree and its
repair), with ``flow/ccu/ccu.upf`` at commit a5f7bb0, the slice stub and the
kit's typical Liberty, in the same way as ``make upf-check``. It passes:

.. code-block:: text

   domain elements                  6384       0
   isolation cells                  2058       0
   array outputs                   10686       0
   cluster and NoC cells            6378       0
   PASS upf-check: 2058 clamps, 10686 array outputs, 6378 cells on cluster and NoC nets

Every clamp now takes its slice output directly, where 1,382 of them took it
through VDD buffers in top-route-8 (upf-check-1), and the 6,378 port
buffers are all in PD_ARR by their ``arr_edge_`` names. The routed netlist
of this run has not been written, so this is not the check of a final
netlist.
