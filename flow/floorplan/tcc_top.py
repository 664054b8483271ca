# Top-level floorplan

import sys

from plan import Inventory, Plan, bit_of, snap_up

BANK = "tcc_bank"
SCANNER = "tcc_scanner"

# horizontal tracks per micron of band height on M4 and M6
HORIZONTAL_TRACKS_PER_UM = 1 / 0.048 + 1 / 0.064

# pin slots per micron of a side edge on M4 and M6 at two tracks apart
SIDE_SLOTS_PER_UM = 1 / (2 * 0.048) + 1 / (2 * 0.064)


def port_width(inventory, prefixes):
    return sum(1 for port in inventory.ports if port["name"].startswith(prefixes))


def main(inventory_path, plan_path, order_path):
    inventory = Inventory(inventory_path)
    plan = Plan(inventory)
    site = inventory.site_width
    row = inventory.row_height
    margin = inventory.setting("core_margin")
    gap = inventory.setting("partition_gap")
    edge_space = inventory.setting("edge_space")
    track_use = inventory.setting("band_track_use")
    other_wires = inventory.setting("band_other_wires")
    pin_use = inventory.setting("pin_slot_use")
    escape = inventory.setting("bank_pin_escape")

    banks = inventory.macros_of(BANK)
    scanners = inventory.macros_of(SCANNER)
    assert len(banks) == 4 and len(scanners) == 1, "top needs four banks and one scanner"
    bank_width, bank_height = banks[0]["width"], banks[0]["height"]
    scanner = scanners[0]

    # The band above the banks carries both response buses across the die, and
    # its east edge takes the payload beside the scanner and the RX ports above it.
    response_wires = port_width(inventory, ("rx_rsp_", "tx_rsp_"))
    crossing = response_wires + other_wires
    wire_band = crossing / (HORIZONTAL_TRACKS_PER_UM * track_use)
    rx_pins = port_width(inventory, ("rx_rsp_",))
    pin_band = escape + scanner["height"] + gap + rx_pins / (SIDE_SLOTS_PER_UM * pin_use)
    band = snap_up(max(wire_band, pin_band), row)
    width = snap_up(2 * edge_space + 4 * bank_width + 3 * gap, site)
    height = snap_up(edge_space + bank_height + gap + band, row)
    plan.say("band %.1f um: %.1f for %d response and %d other wires, %.1f for the scanner and %d RX response pins"
             % (band, wire_band, response_wires, other_wires, pin_band, rx_pins))
    plan.say("outline %.3f x %.3f um" % (width, height))
    plan.outline(width, height, margin)

    # banks west to east along the south edge, pins up into the band
    for index, bank in enumerate(banks):
        x = snap_up(edge_space + index * (bank_width + gap), site)
        plan.macro(bank, x, edge_space, "R0")

    # scanner against the east edge, far enough above bank 3 for the bank's pins to fan out
    scanner_x = snap_up(width - edge_space - scanner["width"], site)
    scanner_y = snap_up(edge_space + bank_height + escape, row)
    plan.macro(scanner, scanner_x, scanner_y, "R0")
    plan.fix_macros()

    # The link's port registers, the fill buffer and the expander sit in the middle
    # of the north side, about halfway between this revision's link pins in the
    # west third and the revised chip's in the east third, so that moving the pins
    # moves only the pins and their buffers. The middle also evens out the fill
    # bus's wires to the four banks.
    link_width = inventory.setting("link_fence_width")
    link_depth = inventory.setting("link_fence_depth")
    link_x = snap_up((width - link_width) / 2, site)
    link_y = height - edge_space - link_depth
    plan.fence("link", (link_x, link_y, link_x + link_width, link_y + link_depth),
               (r"u_link_out\.", r"u_fill\."))

    # Thin out the cells over the bank pins, so that the wires between the banks
    # and the edges spread up the band and do not all run along its foot.
    bank_top = edge_space + bank_height
    plan.blockage((0.0, bank_top, width, bank_top + escape), inventory.setting("escape_density"))

    # RX payload beside the scanner, RX responses above it and RX lookups and updates
    # below it, TX on the west edge, link and APB in the west third of the north
    # edge, and scan, clock and reset in its middle third
    band_bottom = edge_space + bank_height + gap

    # The thirds of the north edge count on the die, which is the core and both
    # margins wide. Pins snap to their tracks, so the link's group stops short.
    third = (width + 2 * margin) / 3
    pin_snap = 0.5
    groups = {
        "payload": ("right", scanner_y, scanner_y + scanner["height"], ("rx_pay_",)),
        "rx_response": ("right", scanner_y + scanner["height"] + gap, height, ("rx_rsp_",)),
        "rx": ("right", band_bottom, scanner_y, ("rx_",)),
        "tx": ("left", band_bottom, height, ("tx_",)),
        "link": ("top", 0.0, third - margin - pin_snap, ("ctx_", "apb_")),
        "test": ("top", third - margin, 2 * third - margin, ("scan_", "test_mode", "clk", "rst_n")),
    }
    placed = set()
    for group, (edge, begin, end, prefixes) in groups.items():
        names = [port["name"] for port in inventory.ports
                 if port["name"] not in placed and bit_of(port["name"])[0].startswith(prefixes)]
        placed.update(names)
        plan.pins(group, names, edge, begin, end)
        plan.say("%s: %d pins on the %s edge, %.1f to %.1f um" % (group, len(names), edge, begin, end))
    left = [port["name"] for port in inventory.ports if port["name"] not in placed]
    assert not left, "ports without a place: %s" % " ".join(left[:10])

    plan.write(plan_path, order_path)


if __name__ == "__main__":
    main(*sys.argv[1:4])
