# Resync scanner floorplan

import math
import sys

from plan import Inventory, Plan, bit_of, snap_up

FLOW_FILE = "fakeregfile_64x64"

# the payload tap comes in from the east edge of the chip
EAST_PORTS = ("pay_",)


def main(inventory_path, plan_path, order_path):
    inventory = Inventory(inventory_path)
    plan = Plan(inventory)
    site = inventory.site_width
    row = inventory.row_height
    utilization = inventory.setting("utilization")
    aspect = inventory.setting("aspect")
    margin = inventory.setting("core_margin")

    files = inventory.macros_of(FLOW_FILE)
    assert len(files) == 1, "scanner needs one flow-state register file"
    flow_file = files[0]

    # size a square core from the cell area at the target utilization
    free_area = inventory.placed_area() / utilization
    area = free_area + inventory.macro_area()
    width = snap_up(math.sqrt(area / aspect), site)
    height = snap_up(area / width, row)
    plan.say("cells %.1f um2, %.1f um2 once placed, macro %.1f um2, free area needed %.1f um2"
             % (inventory.cell_area, inventory.placed_area(), inventory.macro_area(), free_area))
    plan.say("outline %.3f x %.3f um" % (width, height))
    plan.outline(width, height, margin)

    # stand the flow file on the south edge in the middle, pins facing east to the datapath
    x = snap_up(width / 2 - flow_file["width"], site)
    plan.macro(flow_file, x, 0.0, "MY")
    plan.fix_macros()

    # payload on the east edge, everything else on the west edge towards the banks
    east, west = [], []
    for port in inventory.ports:
        name, _ = bit_of(port["name"])
        (east if name.startswith(EAST_PORTS) else west).append(port["name"])
    plan.pins("payload", east, "right", 0.0, height)
    plan.pins("banks", west, "left", 0.0, height)
    plan.say("%d pins on the east edge, %d on the west edge" % (len(east), len(west)))

    plan.write(plan_path, order_path)


if __name__ == "__main__":
    main(*sys.argv[1:4])
