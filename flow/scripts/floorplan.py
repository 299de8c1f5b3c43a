#!/usr/bin/env python3
"""Floorplan of the three levels, written as Tcl and make settings for the flow."""

import argparse
import json
import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# Grid of the kit
ROW = 0.27
SITE = 0.054
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012

# A partition's origin must keep its rows, sites and pin tracks on the top's
# grid: 2.16 um is the least common multiple of the row and the M4 pitch,
# 0.432 um that of the site and the M5 pitch.
STEP_X = 0.432
STEP_Y = 2.16

# Targets
UTILIZATION = 0.52
SPINE_UTILIZATION = 0.30
PLACE_DENSITY_MARGIN = 0.04
CHANNEL = 6.0
EDGE_CHANNEL = 6.0
BANK_HEIGHT = 48.6
MACRO_HALO = 2.0
# The top's rows stop 0.54 um short of a partition, so that its cells leave
# the partition's edge pins free.
BLOCK_HALO = 0.54
CORE_MARGIN = 0.54
# The top's core stops this far inside its die's south and north edges, so
# that its first and last rows' rails lie inside the die and reach the grid
# (a step of the partitions' grid)
TOP_EDGE_Y = STEP_Y
# Room between the tokenizer's west pins and its macros for the input
# register and the macros' hold buffers
TOKENIZER_MACRO_X = 5.4
TAP_DISTANCE = 25.0
TAP_AREA = 0.108 * 0.27

# First synthesis (flat, CORNER = WC, LVT RVT SLVT): cell count and
# standard-cell area in um2, macros excluded
SYNTHESIS = {
    "csvp_tokenizer": {"cells": 16839, "area": 2508.2, "flops": 5075, "synchronizer_flops": 28},
    "csvp_bank": {"cells": 30132, "area": 3786.2, "flops": 3693, "synchronizer_flops": 0},
    "csvp": {"cells": 54598, "area": 6660.9, "flops": 7906, "synchronizer_flops": 12},
}

# Scan swaps DFFHQNx1 (0.2916 um2) for SDFHx1 (0.3645 um2). From the scanned
# netlist, placement grew the tokenizer by 8% and the bank by 1% (repair
# buffers against the ABC buffers it removed), and the top is taken at their
# mean. The clock tree, hold buffers and routing repair add about 5% more.
SCAN_AREA = 0.3645 - 0.2916
PLACEMENT_GROWTH = {"csvp_tokenizer": 1.08, "csvp_bank": 1.01, "csvp": 1.04}
ROUTING_GROWTH = 1.05

# Routed area of each partition's standard cells with their taps, in um2,
# from the sign-off runs' utilization figure: the tokenizer of the fifth
# back-end round and the bank after its repair on the routed database in the
# sixth. Sized from the synthesis estimate above, the routed partitions came
# out at 57.0% and 57.2% against 52%; their outlines are now sized from these
# areas (run record "Sixth back-end round", section "Outlines at 52%").
ROUTED_CELLS = {"csvp_tokenizer": 3756.4, "csvp_bank": 4905.3}

MACROS = {
    "fakeregfile_64x64": (8.36, 28.0),
    "fakeregfile_128x64": (8.36, 33.6),
}
# Centre of the first pin on the macros' left edge, above the macro's origin
MACRO_FIRST_PIN = {"fakeregfile_64x64": 0.108, "fakeregfile_128x64": 0.06}
WRITE_ENABLE_PIN = {"fakeregfile_64x64": 25.44, "fakeregfile_128x64": 31.404}

# Room kept in each bank for the write arbiter of the ECO
ECO_CELLS = 400
ECO_CELL_AREA = 0.10
ECO_DENSITY = 0.5

SCAN_CHAINS = {
    "csvp_tokenizer": ["in_clk", "core_clk", "core_clk", "core_clk"],
    "csvp_bank": ["core_clk", "core_clk"],
    "csvp": ["core_clk", "in_clk"],
}

ROUTING_LAYERS = {"csvp_tokenizer": ("M1", "M6"), "csvp_bank": ("M1", "M6"), "csvp": ("M1", "M7")}

# Power grid: width, spacing, pitch and offset in um. The chip feeds each
# rail through bumps 50 um apart, VDD and VSS staggered by 25 um, and a
# 16 um bump lands on the M9 strap of its rail (bump_sites,
# flow/scripts/top_pdn_pins.tcl).
BUMP_PITCH = 50.0
BUMP_STAGGER = 25.0
BUMP_SIZE = 16.0
PARTITION_GRID = {
    "M5": (0.12, 0.072, 5.4, 0.3),
    "M6": (0.288, 0.096, 5.4, 0.513),
}
TOP_GRID = dict(PARTITION_GRID)

# The chip's ring takes every third M7 track, at x = 0.144 um plus multiples
# of 0.192 um, and the top's M7 straps stay off them. M7 allows only the
# widths of its width table, and the narrowest above 0.032 um, 0.16 um, would
# cover a chip track, so each strap is one minimum-width wire on one of the
# top's tracks: VDD 0.064 um and VSS 0.128 um past a chip track, a pair every
# TOP_M7_STEPS chip tracks. pdngen centres the first strap on the core's
# origin plus its offset, and the top's core starts at the die's west edge.
CHIP_TRACK = 0.144
CHIP_TRACK_STEP = 0.192
TOP_M7_STEPS = 4
TOP_M7_START = 2.0
first_chip_track = CHIP_TRACK + math.ceil((TOP_M7_START - CHIP_TRACK) / CHIP_TRACK_STEP) * CHIP_TRACK_STEP
TOP_GRID["M7"] = (0.032, 0.032, round(TOP_M7_STEPS * CHIP_TRACK_STEP, 4),
                  round(first_chip_track + 0.064, 4))
# M8 and M9 carry TOP_STRAPS straps of each rail per bump pitch, VDD and VSS
# taking turns every 5 um, TOP_STRAP wide, so that every bump row (M8) and
# column (M9) keeps a strap of its own rail; an odd count does that. With
# three straps a rail on M8 and one on M9, the top's drop with its
# partitions' current spread over their vias was 2.14% (VDD) and 5.91%
# (VSS); with five straps a rail on both, 1.6 um wide, 1.34% and 2.86%, and
# 2.0 um wide (the widest the technology allows on M8), 1.21% and 2.44%
# (make top-ir, with its sources mended, on the seventh round's top with
# each grid rebuilt on it; run record "Eighth back-end round"). With one
# strap a bump row the third round's drop over bank 0 was 5.6%.
TOP_STRAPS = 5
TOP_STRAP = 2.0
TOP_STEP = BUMP_PITCH / TOP_STRAPS
for layer in ("M8", "M9"):
    TOP_GRID[layer] = (TOP_STRAP, round(TOP_STEP / 2 - TOP_STRAP, 4), round(TOP_STEP, 4),
                       round(BUMP_STAGGER % TOP_STEP - TOP_STRAP / 2, 4))


def bump_sites(width, height):
    """First bump site of each rail on a die of width x height um.

    Bumps of both rails share rows 50 um apart, centred on the die's height,
    and alternate along each row every 25 um, VSS first, so that each rail
    has its own sites every 50 um and the two are staggered by 25 um. The
    row of sites is centred on the die's width as nearly as a VSS M9 strap
    allows (VSS straps are centred on multiples of TOP_STEP, VDD's 5 um
    beyond), with each bump inside the die. Until the eighth round VDD sat
    at (25 + 50i, 25 + 50j) um and VSS 25 um beyond it in both directions,
    which left VSS 50 um from the west and south edges: the top's drop with
    the partitions' current spread over their vias was 1.08% (VDD) and 2.32%
    (VSS), VSS worst at the die's west edge. With the pins of the eighth
    round's routed top moved (make top-ir on a scratch copy of it): VDD from
    (15, 19.55) and VSS from (40, 44.55), staggered both ways, 1.26% and
    2.28%; VSS from (10, 19.55) and VDD from (35, 44.55), 2.14% and 1.39%;
    rows shared at 32.05 um, VDD from x = 15 and VSS from 40, 0.97% and
    1.97%; VSS from x = 10 and VDD from 35, as here, 1.79% and 1.49% (run
    record "Ninth back-end round").
    """
    rows = int((height - BUMP_SIZE) // BUMP_PITCH) + 1
    y = round((height - (rows - 1) * BUMP_PITCH) / 2, 4)
    columns = int((width - BUMP_SIZE) // BUMP_STAGGER) + 1
    centred = (width - (columns - 1) * BUMP_STAGGER) / 2
    x = math.floor(centred / TOP_STEP) * TOP_STEP
    if x < BUMP_SIZE / 2:
        x += TOP_STEP
    return {"VSS": (round(x, 4), y), "VDD": (round(x + BUMP_STAGGER, 4), y)}


def package_sizes():
    text = (ROOT / "rtl" / "csvp_pkg.sv").read_text()
    sizes = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        expression = value.replace("$clog2", "clog2").replace("/", "//")
        sizes[name] = eval(expression, {"clog2": lambda n: (n - 1).bit_length()}, dict(sizes))
    return sizes


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 4)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 4)


def snap_track(value, pitch, offset):
    return round(offset + round((value - offset) / pitch) * pitch, 4)


def routed_area(level):
    numbers = SYNTHESIS[level]
    scanned = numbers["area"] + (numbers["flops"] - numbers["synchronizer_flops"]) * SCAN_AREA
    return scanned * PLACEMENT_GROWTH[level] * ROUTING_GROWTH


def tap_area(width, height):
    rows = height / ROW
    return rows * (width / TAP_DISTANCE + 2) * TAP_AREA


def partition_width(level, height, macro_area):
    core_height = height - 2 * CORE_MARGIN
    if level in ROUTED_CELLS:
        width = (ROUTED_CELLS[level] + macro_area) / UTILIZATION / core_height
        return snap_up(width + 2 * CORE_MARGIN, SITE)
    width = 10.0
    for _ in range(20):
        cells = routed_area(level) + tap_area(width, core_height)
        width = (cells + macro_area) / UTILIZATION / core_height
    return snap_up(width + 2 * CORE_MARGIN, SITE)


def core(width, height):
    return [CORE_MARGIN, CORE_MARGIN, round(width - CORE_MARGIN, 4), round(height - CORE_MARGIN, 4)]


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def spread(names, low, high, pitch, offset):
    """Place names evenly from low to high, each on a track."""
    if len(names) == 1:
        return [(names[0], snap_track((low + high) / 2, pitch, offset))]
    step = max(pitch, snap_down((high - low) / (len(names) - 1), pitch))
    start = snap_track((low + high - step * (len(names) - 1)) / 2, pitch, offset)
    return [(name, round(start + index * step, 4)) for index, name in enumerate(names)]


class Floorplan:
    def __init__(self, spine_utilization=SPINE_UTILIZATION):
        self.spine_utilization = spine_utilization
        self.sizes = package_sizes()
        lanes = self.sizes["LANES"]
        slots = self.sizes["SLOTS"]
        column_bits = self.sizes["COLUMN_BITS"]
        columns_per_bank = self.sizes["COLS_PER_BANK"]
        self.banks = self.sizes["BANKS"]

        # Die height from the bank strips: the step between banks is a
        # multiple of STEP_Y, and the channel takes what is left above 6 um.
        step = snap_up(BANK_HEIGHT + CHANNEL, STEP_Y)
        candidates = [step - STEP_Y, step] if step - STEP_Y - CHANNEL >= 0 else [step]
        candidates = [c for c in candidates if snap_down(c - CHANNEL, ROW) > 0]
        self.bank_step = min(candidates, key=lambda c: abs(snap_down(c - CHANNEL, ROW) - BANK_HEIGHT))
        self.bank_height = snap_down(self.bank_step - CHANNEL, ROW)
        self.channel = round(self.bank_step - self.bank_height, 4)
        self.span_height = round((self.banks - 1) * self.bank_step + self.bank_height, 4)
        self.die_height = round(self.span_height + 2 * TOP_EDGE_Y, 4)

        # Tokenizer strip below its north channel
        self.tokenizer_height = snap_down(self.span_height - CHANNEL, ROW)
        tokenizer_macros = lanes * 8 // 64
        self.tokenizer_width = partition_width(
            "csvp_tokenizer", self.tokenizer_height, tokenizer_macros * self.macro_area("fakeregfile_64x64"))

        # Bank strip
        self.bank_width = partition_width(
            "csvp_bank", self.bank_height, 4 * self.macro_area("fakeregfile_128x64"))

        # Spine for the top's own cells
        self.spine_width = snap_up(routed_area("csvp") / spine_utilization / self.span_height, SITE)

        self.tokenizer_x = snap_up(EDGE_CHANNEL, STEP_X)
        self.spine_x = round(self.tokenizer_x + self.tokenizer_width, 4)
        self.bank_x = snap_up(self.spine_x + self.spine_width, STEP_X)
        self.die_width = snap_up(self.bank_x + self.bank_width + EDGE_CHANNEL, STEP_X)
        self.tokenizer_y = TOP_EDGE_Y
        self.bank_y = [round(TOP_EDGE_Y + (self.banks - 1 - bank) * self.bank_step, 4)
                       for bank in range(self.banks)]

        self.lanes, self.slots, self.column_bits = lanes, slots, column_bits
        self.columns_per_bank = columns_per_bank

    @staticmethod
    def macro_area(name):
        width, height = MACROS[name]
        return width * height

    # Tokenizer

    def tokenizer(self):
        width, height = self.tokenizer_width, self.tokenizer_height
        macro_height = MACROS["fakeregfile_64x64"][1]
        quarter = height / 4

        # Byte lanes run north to south, and each macro is mirrored so that
        # its bit 0 is at its north end too. Its pins then sit 0.108 um
        # below its top edge, which puts the origin 0.008 um above an M4 track.
        macros = []
        macro_x = snap_up(TOKENIZER_MACRO_X, SITE)
        pin_offset = (macro_height - MACRO_FIRST_PIN["fakeregfile_64x64"]) % M4_PITCH
        for index in range(4):
            centre = height - (index + 0.5) * quarter
            y = snap_track(centre - macro_height / 2, M4_PITCH, (M4_OFFSET - pin_offset) % M4_PITCH)
            macros.append({"master": "fakeregfile_64x64", "index": index, "x": macro_x, "y": y, "orient": "MX"})

        pins = []
        sideband = ["s_axis_tvalid", "s_axis_tready", "s_axis_tuser", "s_axis_tlast"]
        for index in range(4):
            names = sideband if index == 0 else []
            for lane in range(index * 8, index * 8 + 8):
                names = names + [f"s_axis_tdata[{bit}]" for bit in range(8 * lane, 8 * lane + 8)]
                names.append(f"s_axis_tkeep[{lane}]")
            top = height - index * quarter - 1.0
            pins += self.edge_pins("west", names, top - quarter + 2.0, top, width, height)

        east = ["cfg_apply", "xbar_stall", "tok_drain_request", "tok_valid", "tok_config",
                "tok_last", "tok_open_quote"]
        east += bus("cfg_delimiter", 8) + bus("cfg_quote", 8) + bus("cfg_escape", 8)
        east += bus("cfg_terminator", 8) + ["cfg_escape_enable"] + bus("tok_field_carry", 16)
        for lane in range(self.lanes):
            east += [f"tok_lane_byte[{bit}]" for bit in range(8 * lane, 8 * lane + 8)]
            east += [f"tok_lane_column[{bit}]" for bit in range(self.column_bits * lane,
                                                               self.column_bits * (lane + 1))]
            east += [f"tok_lane_valid[{lane}]", f"tok_lane_delimiter[{lane}]",
                     f"tok_lane_terminator[{lane}]"]
        pins += self.edge_pins("east", east, 1.0, height - 1.0, width, height)

        north = ["in_clk", "in_reset", "scan_in[0]", "scan_out[0]", "scan_en", "core_clk",
                 "core_reset"]
        north += [f"scan_{direction}[{chain}]" for chain in range(1, 4) for direction in ("in", "out")]
        pins += self.edge_pins("north", north, 2.0, width - 2.0, width, height)

        return {
            "die": [0, 0, width, height],
            "core": core(width, height),
            "macros": macros,
            "pins": pins,
            "keepouts": [],
        }

    # Column bank

    def bank(self):
        width, height = self.bank_width, self.bank_height
        macro_width = MACROS["fakeregfile_128x64"][0]

        # Two pairs of macros along the south edge, each pair facing a shared
        # channel that holds the write registers and read logic of both.
        pair_channel = 16.2
        pair_width = 2 * macro_width + pair_channel
        macro_y = snap_up(CORE_MARGIN, M4_PITCH)
        macros = []
        for pair, centre in enumerate((0.45 * width, 0.72 * width)):
            left = snap_down(centre - pair_width / 2, SITE)
            right = snap_down(left + macro_width + pair_channel, SITE)
            macros.append({"master": "fakeregfile_128x64", "index": 2 * pair, "x": left,
                           "y": macro_y, "orient": "MY"})
            macros.append({"master": "fakeregfile_128x64", "index": 2 * pair + 1, "x": right,
                           "y": macro_y, "orient": "R0"})

        # Free space beside the write-enable pins, split between the channels
        keepouts = []
        area = ECO_CELLS * ECO_CELL_AREA / ECO_DENSITY / 2
        for pair in range(2):
            left = macros[2 * pair]["x"] + macro_width + MACRO_HALO + 1.0
            right = macros[2 * pair + 1]["x"] - MACRO_HALO - 1.0
            keepout_height = snap_up(area / (right - left), ROW)
            centre = macro_y + WRITE_ENABLE_PIN["fakeregfile_128x64"]
            bottom = snap_down(centre - keepout_height / 2, ROW)
            keepouts.append([snap_up(left, SITE), bottom, snap_down(right, SITE),
                             round(bottom + keepout_height, 4), "hard"])

        west = ["bank_in_valid", "bank_in_last"]
        for slot in range(self.slots):
            if slot == self.slots // 2:
                west += ["core_clk", "core_reset", "scan_en", "scan_in[0]", "scan_out[0]",
                         "scan_in[1]", "scan_out[1]"]
            west += [f"bank_in_byte[{bit}]" for bit in range(8 * slot, 8 * slot + 8)]
            west += [f"bank_in_column[{bit}]" for bit in range(self.column_bits * slot,
                                                              self.column_bits * (slot + 1))]
            west.append(f"bank_in_slot_valid[{slot}]")
        west += ["bank_stall", "bank_idle"] + bus("cfg_columns", self.columns_per_bank * self.column_bits)
        pins = self.edge_pins("west", west, 0.5, height - 0.5, width, height)
        pins += self.edge_pins("east", self.column_stream("m_axis_col"), 1.0, height - 1.0, width, height)

        return {
            "die": [0, 0, width, height],
            "core": core(width, height),
            "macros": macros,
            "pins": pins,
            "keepouts": keepouts,
        }

    def column_stream(self, prefix):
        names = [f"{prefix}_tvalid", f"{prefix}_tready", f"{prefix}_tlast", f"{prefix}_tuser"]
        names += bus(f"{prefix}_tdest", self.column_bits)
        for byte in range(16):
            names += [f"{prefix}_tdata[{bit}]" for bit in range(8 * byte, 8 * byte + 8)]
            names.append(f"{prefix}_tkeep[{byte}]")
        return names

    # Top

    def top(self):
        width, height = self.die_width, self.die_height
        tokenizer = self.tokenizer()
        bank = self.bank()
        blocks = [{"master": "csvp_tokenizer", "index": 0, "x": self.tokenizer_x, "y": self.tokenizer_y,
                   "orient": "R0"}]
        blocks += [{"master": "csvp_bank", "index": index, "x": self.bank_x, "y": self.bank_y[index],
                    "orient": "R0"} for index in range(self.banks)]

        # Stream pins face their partition's pins, so the port buffers in the
        # edge channels see straight wires.
        pins = []
        for pin in tokenizer["pins"]:
            if pin["side"] == "west":
                pins.append(dict(pin, y=round(pin["y"] + self.tokenizer_y, 4)))
        north_channel = (self.tokenizer_y + self.tokenizer_height + height) / 2
        pins += self.edge_pins("west", ["in_rst_n", "in_clk"], north_channel - 1.0, north_channel + 1.0,
                               width, height)
        for index in range(self.banks):
            for pin in bank["pins"]:
                if pin["side"] == "east":
                    name = pin["name"].replace("m_axis_col", f"m_axis_col{index}")
                    pins.append({"name": name, "side": "east", "layer": "M4", "x": width,
                                 "y": round(pin["y"] + self.bank_y[index], 4)})

        # North edge: tokenizer chains over the tokenizer, the rest over the spine
        scan_bits = 2 * (1 + self.banks) + 4
        north_tokenizer = [f"scan_{direction}[{chain}]" for chain in range(2, 6) for direction in ("in", "out")]
        north_spine = ["scan_en", "scan_mode", "core_rst_n", "core_clk", "m_axis_status_tvalid",
                       "m_axis_status_tready"] + bus("m_axis_status_tdata", 32)
        north_spine += [f"scan_{direction}[{chain}]" for chain in list(range(0, 2)) + list(range(6, scan_bits))
                        for direction in ("in", "out")]
        pins += self.edge_pins("north", north_tokenizer, self.tokenizer_x + 2.0,
                               self.spine_x - 2.0, width, height)
        pins += self.edge_pins("north", north_spine, self.spine_x + 0.5, self.bank_x - 0.5, width, height)

        # The channels beside the partitions carry the top's wiring, and its
        # cells would only pull nets across the partitions, so the global
        # placer is kept out. The blockages are soft, because repair buffers
        # on the nets through the channels must still find a row there. The
        # edge channels stay open for the port buffers.
        tokenizer_top = round(self.tokenizer_y + self.tokenizer_height, 4)
        keepouts = [[self.tokenizer_x, tokenizer_top, self.spine_x, round(height - TOP_EDGE_Y, 4), "soft"]]
        for index in range(1, self.banks):
            keepouts.append([self.bank_x, round(self.bank_y[index] + self.bank_height, 4),
                             round(self.bank_x + self.bank_width, 4), self.bank_y[index - 1], "soft"])

        # The core spans the die's width, since the partitions reach its east
        # and west channels, and stops TOP_EDGE_Y short of its south and
        # north edges, where the partitions end too
        core_top = round(height - TOP_EDGE_Y, 4)
        return {
            "die": [0, 0, width, height],
            "core": [0, TOP_EDGE_Y, width, core_top],
            "macros": blocks,
            "pins": pins,
            "keepouts": keepouts,
            "spine": [self.spine_x, TOP_EDGE_Y, self.bank_x, core_top],
            "channels": self.channels(),
        }

    def channels(self):
        channels = [
            [0, 0, self.tokenizer_x, self.die_height],
            [self.tokenizer_x, round(self.tokenizer_y + self.tokenizer_height, 4), self.spine_x, self.die_height],
            [round(self.bank_x + self.bank_width, 4), 0, self.die_width, self.die_height],
            [self.tokenizer_x, 0, round(self.bank_x + self.bank_width, 4), TOP_EDGE_Y],
            [self.bank_x, round(self.die_height - TOP_EDGE_Y, 4), round(self.bank_x + self.bank_width, 4),
             self.die_height],
        ]
        for index in range(1, self.banks):
            top = self.bank_y[index] + self.bank_height
            channels.append([self.bank_x, round(top, 4), round(self.bank_x + self.bank_width, 4),
                             self.bank_y[index - 1]])
        return channels

    @staticmethod
    def edge_pins(side, names, low, high, width, height):
        if side in ("west", "east"):
            x = 0.0 if side == "west" else width
            # North first
            placed = spread(list(reversed(names)), low, high, 3 * M4_PITCH, M4_OFFSET)
            return [{"name": name, "side": side, "layer": "M4", "x": x, "y": y} for name, y in placed]
        placed = spread(names, low, high, 3 * M5_PITCH, M5_OFFSET)
        return [{"name": name, "side": side, "layer": "M5", "x": x, "y": height} for name, x in placed]

    def levels(self):
        return {"csvp_tokenizer": self.tokenizer(), "csvp_bank": self.bank(), "csvp": self.top()}

    def summary(self):
        return {
            "die": [self.die_width, self.die_height],
            "tokenizer": [self.tokenizer_x, self.tokenizer_y, self.tokenizer_width, self.tokenizer_height],
            "spine": [self.spine_x, self.bank_x - self.spine_x],
            "bank": [self.bank_x, self.bank_width, self.bank_height, self.bank_y],
            "channel": self.channel,
        }


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def write_if_changed(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def write_level(out, level, plan, spine_utilization):
    lines = [f"# Generated by flow/scripts/floorplan.py for {level}; do not edit", ""]
    lines.append(f"set csvp_die {tcl_list(plan['die'])}")
    lines.append(f"set csvp_core {tcl_list(plan['core'])}")
    lines.append("set csvp_macros {")
    for macro in plan["macros"]:
        lines.append(f"  {{{macro['master']} {macro['index']} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("}")
    lines.append(f"set csvp_macro_halo {MACRO_HALO}")
    lines.append("set csvp_keepouts {")
    for box in plan["keepouts"]:
        lines.append(f"  {tcl_list(box)}")
    lines.append("}")
    lines.append(f"set csvp_scan_chains {tcl_list(SCAN_CHAINS[level])}")
    grid = TOP_GRID if level == "csvp" else PARTITION_GRID
    lines.append("set csvp_grid {")
    for layer, numbers in grid.items():
        lines.append(f"  {layer} {tcl_list(numbers)}")
    lines.append("}")
    if level == "csvp":
        sites = bump_sites(plan["die"][2], plan["die"][3])
        rails = " ".join(f"{{{net} {x} {y}}}" for net, (x, y) in sites.items())
        lines.append(f"set csvp_bumps {{{BUMP_PITCH} {BUMP_SIZE} {rails}}}")
    lines.append("set csvp_pins {")
    for pin in plan["pins"]:
        lines.append(f"  {{{pin['name']} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    write_if_changed(out / f"{level}.tcl", "\n".join(lines) + "\n")

    density = UTILIZATION if level != "csvp" else spine_utilization
    halo = MACRO_HALO if level != "csvp" else BLOCK_HALO
    settings = [
        f"# Generated by flow/scripts/floorplan.py for {level}; do not edit",
        f"export DIE_AREA = {' '.join(str(value) for value in plan['die'])}",
        f"export CORE_AREA = {' '.join(str(value) for value in plan['core'])}",
        f"export PLACE_DENSITY = {density + PLACE_DENSITY_MARGIN:.2f}",
        f"export MACRO_ROWS_HALO_X = {halo}",
        f"export MACRO_ROWS_HALO_Y = {halo}",
        f"export MACRO_PLACE_HALO = {halo} {halo}",
    ]
    write_if_changed(out / f"{level}.mk", "\n".join(settings) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder for the generated files")
    parser.add_argument("--spine-utilization", type=float, default=SPINE_UTILIZATION,
                        help="for experiments on the top's spine")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    floorplan = Floorplan(args.spine_utilization)
    levels = floorplan.levels()
    for level, plan in levels.items():
        write_level(args.out, level, plan, args.spine_utilization)

    targets = {
        "utilization": UTILIZATION,
        "spine_utilization": args.spine_utilization,
        "macro_halo": MACRO_HALO,
        "scan_chains": SCAN_CHAINS,
        "routing_layers": ROUTING_LAYERS,
        "summary": floorplan.summary(),
        "levels": levels,
    }
    write_if_changed(args.out / "floorplan.json", json.dumps(targets, indent=1) + "\n")


if __name__ == "__main__":
    main()
