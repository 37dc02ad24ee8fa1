Static IR drop at the register file
===================================

The whole ``signoff run`` of the first full pass (runs/full-pass.rst) failed ir on both rails::

    Worstcase IR drop: 4.62e-02 V
    Percentage drop  : 6.61 %

The worst node was ``u_buddy.u_map.u_macro``, the buddy allocator's 64x64 register file in the north-east corner. The drop map of that run (``tools/ir_map.py`` on the sign-off voltage file, 2 um bins) showed the rest of the block at 1 to 2%, with a band of about 2% along the foot of the north band, and only three bins over 3%: the register file and the row just below its east end (3.06%).

Cause
-----

The register file is 8.36 um wide and draws about 7 mW on the sign-off workload (5.0 mW from its Liberty model and the 2 mW of full access that sign-off adds). The core's M5 straps stand 5.4 um apart, so exactly one pair (x = 180.79 um) crossed it, and its 28 vias onto the macro's M4 supply stripes carried the whole macro current. The free stack (``fakeram7_256x32``) has the same width and the same single crossing. The 256-word macros are 16.72 um wide and are crossed by three pairs each.

Fix
---

``flow/pdn.tcl`` gives the two narrow macros a macro grid of their own. Its M5 straps, 0.216 um wide and 1.08 um apart, land on every M4 supply stripe of the macro and join the core's M6 straps. pdngen removes the core's M5 straps inside such a grid's halo, so the two sets do not overlap (checked on the shapes: seven VDD and eight VSS straps over the register file, none of the core's). The grid change reruns the flow from the floorplan.

The straps were chosen on the final database of the first full pass: the grid was removed, rebuilt with each candidate, and solved with OpenROAD's analyze_power_grid on the sign-off run's instance powers and layer resistances. This is an estimate outside sign-off; with the unchanged grid it gave 6.58% against sign-off's 6.61%.

.. list-table::
   :header-rows: 1

   * - grid over the narrow macros
     - worst VDD drop
     - where
   * - core straps only (first full pass)
     - 6.58%
     - register file
   * - own M5 straps 0.12 um wide, 2.16 um apart
     - 3.05%
     - register file
   * - own M5 straps 0.12 um wide, 1.08 um apart
     - 2.45%
     - register file; the control macros 1.8 to 1.9%
   * - own M5 straps 0.216 um wide, 1.08 um apart (adopted)
     - 2.16%
     - register file; the control macros 1.8 to 1.9%

An M6 strap set of the macro grid's own over the register file left it unconnected (PSM-0069) and was dropped. The straps take about half of the M5 tracks over the two narrow macros, which lie at the north-east corner and in the east channel, away from the bank rows.

Sign-off
--------

The whole ``signoff run`` on the closure rebuild's final database (runs/closure-rebuild.rst, runs/eco-round.rst) passed ir::

    VDD  Worstcase IR drop: 1.73e-02 V   Percentage drop  : 2.47 %
    VSS  Worstcase IR drop: 1.57e-02 V   Percentage drop  : 2.25 %

.. list-table::
   :header-rows: 1

   * - rail
     - first full pass
     - closure rebuild
   * - VDD
     - 6.61% at the register file
     - 2.47% at bank 2 of group 2
   * - VSS
     - 6.59% at the register file
     - 2.25%

The worst nodes are now the bank macros of row 2 (2.3 to 2.5%), fed by three core strap pairs each, and no 2 um bin of the drop map is over 3%. The map (``tools/ir_map.py`` on the sign-off voltage file of VDD) is runs/ir-vdd.png: blue is no drop and red the 3% limit, black marks bins without a node (the macros' interiors). That leaves 0.5% for the power that later repairs add. The drop at the banks was not worked on.
