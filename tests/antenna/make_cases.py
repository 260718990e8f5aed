import os
import sys

import klayout.db as db

METAL1, METAL2, METAL3, METAL4, METAL5 = (8, 0), (10, 0), (30, 0), (50, 0), (67, 0)
VIA1, VIA2, VIA3, VIA4 = (19, 0), (29, 0), (49, 0), (66, 0)
PIN_TEXT = (8, 25)
WIRE_LENGTH = 1000.0  # um, about 800 times the inverter's gate area
WIRE_WIDTH = 0.2
CUT = 0.19

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)
library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def cut(layout, cell, layer, x, y):
    box(layout, cell, layer, x - CUT / 2, y - CUT / 2, x + CUT / 2, y + CUT / 2)


def pin(layout, master, name):
    for shape in master.shapes(layout.layer(*PIN_TEXT)).each():
        if shape.is_text() and shape.text.string == name:
            return shape.text.x * layout.dbu, shape.text.y * layout.dbu
    sys.exit(f"FAIL {master.name} has no pin {name}")


# Instance names go into property 1, as in the flow's GDS.
def place(layout, top, name, x, instance, y=0.0):
    master = layout.cell(name)
    top.insert(db.DCellInstArray(master.cell_index(), db.DTrans(x, y))).set_property(1, instance)
    pin_x, pin_y = pin(layout, master, "A")
    return x + pin_x, y + pin_y


def write(case, build):
    layout = db.Layout()
    layout.read(library)
    top = layout.create_cell(case)
    build(layout, top)
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    path = os.path.join(folder, f"{case}.gds")
    layout.write(path, options)
    print(f"wrote {path}")


# GATE ON A LONG WIRE
def long_wire(layout, top):
    gate_x, gate_y = place(layout, top, "sg13g2_inv_1", 0.0, "u_gate")
    cut(layout, top, VIA1, gate_x, gate_y)
    box(layout, top, METAL2, gate_x - 0.15, gate_y - WIRE_WIDTH / 2, gate_x + WIRE_LENGTH, gate_y + WIRE_WIDTH / 2)
    return gate_x, gate_y


# DIODE ON METAL1
# The strap runs from the diode's pin west of the inverter to the inverter's input at a height where it meets no
# other Metal1, so that neither cell's supply nor the inverter's output joins the gate.
def join_diode_on_metal1(layout, cell, gate_x, gate_y):
    diode_x, diode_y = place(layout, cell, "sg13g2_antennanp", -5.0, "u_diode")
    strap = db.DBox(diode_x - 0.1, diode_y - 0.1, gate_x + 0.1, diode_y + 0.1)
    metal1 = db.Region(cell.begin_shapes_rec(layout.layer(*METAL1)))
    touched = metal1.interacting(db.Region(strap.to_itype(layout.dbu)))
    if touched.count() != 2:
        sys.exit(f"FAIL the Metal1 strap meets {touched.count()} shapes, not the two input pins")
    cell.shapes(layout.layer(*METAL1)).insert(strap)


def diode_on_metal1(layout, top):
    join_diode_on_metal1(layout, top, *long_wire(layout, top))


# DIODE ON METAL5 ONLY
# The diode joins the wire through a Metal5 jumper at the wire's far end, so it protects the gate only once Metal5
# is made, after the Metal2 wire.
def diode_on_metal5(layout, top):
    gate_x, gate_y = long_wire(layout, top)
    end_x = gate_x + WIRE_LENGTH - 0.3
    diode_x, diode_y = place(layout, top, "sg13g2_antennanp", end_x + 5.0, "u_diode")
    for x, first in ((end_x, VIA2), (diode_x, VIA1)):
        stack = [VIA1, METAL2, VIA2, METAL3, VIA3, METAL4, VIA4]
        for layer in stack[stack.index(first):]:
            if layer in (METAL2, METAL3, METAL4):
                box(layout, top, layer, x - 0.15, diode_y - 0.15, x + 0.15, diode_y + 0.15)
            else:
                cut(layout, top, layer, x, diode_y)
    box(layout, top, METAL5, end_x - 0.15, diode_y - 0.15, diode_x + 0.15, diode_y + 0.15)


# WIRE ONTO A BLOCK PIN
# The gate sits in a block and reaches the block's Metal3 pin through Metal2. The top's wire lands on the pin in
# Metal3, as a top route meets a tile input. The diode is either in the block on Metal1, or in the top beside the pin
# and joined on Metal3 or only through Metal4.
def block_pin(layout, top, diode):
    block = layout.create_cell(f"{top.name}_block")
    gate_x, gate_y = place(layout, block, "sg13g2_inv_1", 0.0, "u_gate")
    pin_x = gate_x + 3.0
    cut(layout, block, VIA1, gate_x, gate_y)
    box(layout, block, METAL2, gate_x - 0.15, gate_y - 0.15, pin_x + 0.15, gate_y + 0.15)
    cut(layout, block, VIA2, pin_x, gate_y)
    box(layout, block, METAL3, pin_x - 0.2, gate_y - 0.15, pin_x + 1.0, gate_y + 0.15)
    if diode == "block":
        join_diode_on_metal1(layout, block, gate_x, gate_y)
    top.insert(db.DCellInstArray(block.cell_index(), db.DTrans())).set_property(1, "u_block")
    box(layout, top, METAL3, pin_x + 0.5, gate_y - WIRE_WIDTH / 2, pin_x + WIRE_LENGTH, gate_y + WIRE_WIDTH / 2)
    if diode == "block":
        return
    diode_x, diode_y = place(layout, top, "sg13g2_antennanp", pin_x + 10.0, "u_diode", -10.0)
    cut(layout, top, VIA1, diode_x, diode_y)
    box(layout, top, METAL2, diode_x - 0.15, diode_y - 0.15, diode_x + 0.15, gate_y + 0.15)
    if diode == "metal3":
        cut(layout, top, VIA2, diode_x, gate_y)
        return
    cut(layout, top, VIA2, diode_x, diode_y)
    box(layout, top, METAL3, diode_x - 0.15, diode_y - 0.15, diode_x + 0.15, diode_y + 0.15)
    cut(layout, top, VIA3, diode_x, diode_y)
    box(layout, top, METAL4, diode_x + 0.5 - 0.15, diode_y - 0.15, diode_x + 0.5 + 0.15, gate_y + 0.15)
    box(layout, top, METAL4, diode_x - 0.15, diode_y - 0.15, diode_x + 0.65, diode_y + 0.15)
    cut(layout, top, VIA3, diode_x + 0.5, gate_y)


# BLOCK WITH ITS ABSTRACT
# A block whose Metal3 input on its east edge leads to an inverter's gate, with a LEF that gives the outline and the
# pin shape. The block is moved so that its outline starts at the origin, as a hardened tile's does.
def abstract_block(layout, top, diode):
    gate_x, gate_y = place(layout, top, "sg13g2_inv_1", 0.0, "u_gate")
    pin_x = gate_x + 3.0
    edge = pin_x + 2.0
    cut(layout, top, VIA1, gate_x, gate_y)
    box(layout, top, METAL2, gate_x - 0.15, gate_y - 0.15, pin_x + 0.15, gate_y + 0.15)
    cut(layout, top, VIA2, pin_x, gate_y)
    box(layout, top, METAL3, pin_x - 0.2, gate_y - 0.15, edge, gate_y + 0.15)
    if diode:
        join_diode_on_metal1(layout, top, gate_x, gate_y)
    bounds = top.dbbox()
    shift = db.DTrans(1.0 - bounds.left, 1.0 - bounds.bottom)
    top.transform(shift)
    width, height = shift.disp.x + edge, top.dbbox().top + 1.0
    pin_y = shift.disp.y + gate_y
    with open(os.path.join(folder, f"{top.name}.lef"), "w") as lef:
        lef.write(f"""VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
MACRO {top.name}
  CLASS BLOCK ;
  FOREIGN {top.name} 0 0 ;
  SIZE {width:.3f} BY {height:.3f} ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT {width - 0.8:.3f} {pin_y - 0.15:.3f} {width:.3f} {pin_y + 0.15:.3f} ;
    END
  END data_in
END {top.name}
END LIBRARY
""")


write("antenna_long_wire", long_wire)
write("antenna_diode_metal1", diode_on_metal1)
write("antenna_diode_metal5", diode_on_metal5)
write("antenna_pin_diode_block", lambda layout, top: block_pin(layout, top, "block"))
write("antenna_pin_diode_metal3", lambda layout, top: block_pin(layout, top, "metal3"))
write("antenna_pin_diode_metal4", lambda layout, top: block_pin(layout, top, "metal4"))
write("antenna_tile", lambda layout, top: abstract_block(layout, top, False))
write("antenna_tile_diode", lambda layout, top: abstract_block(layout, top, True))
