g5600_2: the grade with its port registers, and repair margins
===============================================================

The grade's RTL with ``PORT_REGISTERS`` = 1 (89,453 cells after synthesis, 607 registers more than release 1.0)
went through every stage at 8 threads with the 90 ps lead of the harvest buffer's SRAMs (g5600_1), then three
trials of the repair settings (x4 to x6) on the same netlist, 2026-12-26.

Cause
-----

With the port registers in, placement met at +12.2 ps and global route ended at -0.1 ps, but the routed layout
missed on port inputs. The report stage (``make g5600-report``, extraction as in sign-off) read -7.8 ps:

.. code-block:: text

   wns -7.8   tns -61.6   hold_wns 7.2
   -7.8   llc_rsp_data[383] -> u_harvest_buf.return_data[383]
   -6.5   llc_rsp_data[394] -> u_harvest_buf.return_data[394]
   -5.6   upd_word[67]      -> u_update_in.port_word[67]

These paths are a port, its input buffer and seven hold buffers. Four were added by the hold repair after the
tree and three more after global route, each time against the setup slack as it then stood, with nothing kept for
the routed wires. At the fast corner the same path held +64.1 ps of hold slack, where about 41 ps are needed: the
input delay counts from the reference register's early arrival and the port register's late one, 5% apart each
way on 230 ps of tree.

.. code-block:: text

   llc_rsp_data[394] -> return_data[394], fast corner, hold
   206.3  clock network delay (reference, early)      250.5  clock network delay (port register, late)
   input12978 18.0  hold25987 19.7  hold25988 11.7  hold25989 16.1  hold25990 16.4  hold29627 16.5
   hold30912 12.4  hold32405 12.5                      slack +64.1 (MET)

Fix
---

The grade's settings (flow/config_5600.tcl) keep setup slack in hand through every repair: 15 ps at placement
(``setup_margin``), 20 ps in the tree's and global route's setup and hold repairs (``repair_setup_margin``, which
the hold repair also keeps), and hold is repaired with 10 ps in hand (``hold_margin``), because detailed routing
took up to 6 ps of hold from the west port registers in x5. Release 1.0 sets neither new setting, and its repair
runs as before.

Before and after
----------------

=====================================  =========  =========  =========  ===========  ============  ==========
run                                    placement  tree       global     routed,      report        hold, FF
                                                             route      router       stage         (router)
=====================================  =========  =========  =========  ===========  ============  ==========
g5600_2, no margins                    +12.2      -0.3       -0.1       -5.1         -7.8          +8.1
x4, 20 ps from the tree                (same)     -21.1      +24.4      +25.7        not run       +0.9
x5, and 15 ps at placement             +7.3       +20.5      +35.8      +39.5        not run       -0.6
x6, and hold repaired with 10 ps       +7.3       +20.5      +22.8      +22.3        +32.0         +4.2
=====================================  =========  =========  =========  ===========  ============  ==========

Setup slack at SS in ps; the report stage's hold on x6 read +6.9 ps at FF. x6 placed 110,185 cells before the tree
and kept 10.6% of them SLVT in x5. The worst hold endpoints of x6 are the ``orn_row`` port registers beside the
west pins (+4.2 ps on the router's extraction).

Not run: sign-off checks on x4 to x6, the drop estimate, and the ECO scripts.
