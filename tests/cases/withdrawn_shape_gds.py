#!/usr/bin/env python3
"""Writes a GDS whose top cell places the withdrawn memory shape once."""
import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
memory = layout.create_cell(sys.argv[2])
memory.shapes(layout.layer(10, 0)).insert(kdb.Box(0, 0, 20000, 40000))
top = layout.create_cell("withdrawn_case")
top.insert(kdb.CellInstArray(memory.cell_index(), kdb.Trans()))
layout.write(sys.argv[1])
