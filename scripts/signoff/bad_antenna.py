#!/usr/bin/env python3
# ============================================================================
# bad_antenna.py : a partition gate over the antenna ratio from the top
# ============================================================================
# Run with $PYTHON_EXE: bad_antenna.py OUT.gds. Cell antenna_part holds one
# sg13g2_inv_1, read at run time from the kit's GDS. Cell antenna_case
# places antenna_part twice. The first copy's input pin is joined by a top
# Metal1 strip to a 50 x 45 um Metal1 plate outside the partition (a ratio
# of about 9,000 on the inverter's gate area of 0.24 um2, with no diode);
# the second copy's input is left alone. A third sg13g2_inv_1, placed in
# antenna_case itself, has a plate of its own. A correct check fails on the
# first copy's gate, inside the first partition outline, and lists the
# third inverter's gate as outside the partitions.

import os
import sys

import klayout.db as kdb

KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", ""),
                       "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
if not os.path.isfile(KIT_GDS):
    sys.exit(f"bad_antenna: {KIT_GDS} is missing")

kit = kdb.Layout()
kit.read(KIT_GDS)
source = kit.cell("sg13g2_inv_1")
if source is None:
    sys.exit("bad_antenna: sg13g2_inv_1 is not in the kit's GDS")

layout = kdb.Layout()
layout.dbu = kit.dbu
inverter = layout.create_cell("sg13g2_inv_1")
inverter.copy_tree(source)
part = layout.create_cell("antenna_part")
part.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(kdb.DVector(0, 0))))
top = layout.create_cell("antenna_case")
top.insert(kdb.DCellInstArray(part.cell_index(), kdb.DTrans(kdb.DVector(0, 0))))
top.insert(kdb.DCellInstArray(part.cell_index(), kdb.DTrans(kdb.DVector(0, 20))))
top.insert(kdb.DCellInstArray(inverter.cell_index(), kdb.DTrans(kdb.DVector(100, 0))))

# Metal1 drawing layer (8/0) and the inverter's A pin, 0.31 to 0.625 by
# 1.52 to 1.85 um in the kit's LEF
metal1 = layout.layer(8, 0)
top.shapes(metal1).insert(kdb.DBox(-5.0, 1.55, 0.60, 1.82))
top.shapes(metal1).insert(kdb.DBox(-55.0, -20.0, -5.0, 25.0))
top.shapes(metal1).insert(kdb.DBox(95.0, 1.55, 100.60, 1.82))
top.shapes(metal1).insert(kdb.DBox(45.0, -20.0, 95.0, 25.0))
layout.write(sys.argv[1])
print(f"bad_antenna: {sys.argv[1]} written")
