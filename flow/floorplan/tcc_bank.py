# Cache bank floorplan

import sys

from plan import Inventory, Plan, bit_of, snap_up

KEY = "fakeram_256x128"
STATE = "fakeram7_128x64"
TAG = "fakeram_32x46"

# sideband fields and the record-state bits that they carry
SIDE_FROM_STATE = [
    (0, 95, 0),
    (96, 159, 128),
    (160, 175, 192),
    (176, 207, 224),
    (208, 208, 384),
    (209, 209, 480),
]


def response_pair(name, index):
    # a response bit belongs to the pin channel of the SRAM pair that reads it
    if name == "rsp_data":
        return index // 256
    if name == "rsp_side":
        for low, high, state_low in SIDE_FROM_STATE:
            if low <= index <= high:
                return (state_low + index - low) // 128
    return None


def main(inventory_path, plan_path, order_path):
    inventory = Inventory(inventory_path)
    plan = Plan(inventory)
    site = inventory.site_width
    row = inventory.row_height
    channels = [snap_up(width, site) for width in inventory.setting("pin_channels")]
    tag_channel = snap_up(inventory.setting("tag_channel"), site)
    utilization = inventory.setting("utilization")
    strip_min = inventory.setting("north_strip_min")
    row_gap = inventory.setting("row_gap")
    margin = inventory.setting("core_margin")

    keys = inventory.macros_of(KEY)
    states = inventory.macros_of(STATE)
    tags = inventory.macros_of(TAG)
    assert len(keys) == 8 and len(states) == 8 and len(tags) == 2, "bank needs 8 key, 8 state and 2 tag SRAMs"
    key_width, key_height = keys[0]["width"], keys[0]["height"]
    state_height = states[0]["height"]

    # lay the SRAM pairs out from the west edge: MY, pin channel, R0, then back to back
    columns = []
    x = 0.0
    for pair in range(4):
        left = x
        channel_left = snap_up(left + key_width, site)
        right = snap_up(channel_left + channels[pair], site)
        columns.append((left, channel_left, right))
        x = right + key_width
    width = snap_up(x, site)

    # size the height from the cell area at the target utilization
    free_area = inventory.placed_area() / utilization
    area = free_area + inventory.macro_area()
    height = max(area / width, key_height + state_height + 2 * row_gap + strip_min)
    height = snap_up(height, row)
    strip = height - key_height - state_height - 2 * row_gap
    plan.say("cells %.1f um2, %.1f um2 once placed, macros %.1f um2, free area needed %.1f um2"
             % (inventory.cell_area, inventory.placed_area(), inventory.macro_area(), free_area))
    plan.say("outline %.3f x %.3f um, pin channels %s um, north strip %.3f um"
             % (width, height, "/".join("%.3f" % channel for channel in channels), strip))
    plan.outline(width, height, margin)

    # place key SRAMs on the south edge and state SRAMs above them, a few tracks
    # apart so that wires can reach the lowest state pins
    for pair, (left, channel_left, right) in enumerate(columns):
        plan.macro(keys[2 * pair], left, 0.0, "MY")
        plan.macro(keys[2 * pair + 1], right, 0.0, "R0")
        plan.macro(states[2 * pair], left, key_height + row_gap, "MY")
        plan.macro(states[2 * pair + 1], right, key_height + row_gap, "R0")

    # face the tag SRAMs across a channel on top of the middle of the state row
    middle = columns[2][0]
    tag_width = tags[0]["width"]
    tag_y = key_height + state_height + 2 * row_gap
    plan.macro(tags[0], snap_up(middle - tag_channel / 2 - tag_width, site), tag_y, "MY")
    plan.macro(tags[1], snap_up(middle + tag_channel / 2, site), tag_y, "R0")
    plan.fix_macros()

    # give each pair the response bits that it reads, and let the rest go where their logic is
    pair_pins = [[] for _ in columns]
    control_pins = []
    for port in inventory.ports:
        name, index = bit_of(port["name"])
        pair = response_pair(name, index) if index is not None else None
        if pair is None:
            control_pins.append(port["name"])
        else:
            pair_pins[pair].append(port["name"])
    for pair, (left, channel_left, right) in enumerate(columns):
        plan.pins("pair%d" % pair, pair_pins[pair], "top", left, right + key_width)
    plan.pins("control", control_pins, "top", 0.0, width)
    plan.say("%d pins over the whole edge, %s over the pairs"
             % (len(control_pins), "/".join(str(len(pins)) for pins in pair_pins)))

    plan.write(plan_path, order_path)


if __name__ == "__main__":
    main(*sys.argv[1:4])
