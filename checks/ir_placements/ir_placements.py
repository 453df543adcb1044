#!/usr/bin/env python3
# ============================================================================
# ir_placements.py  Drop of both levels at each tile placement
# ============================================================================

import argparse
import csv
import hashlib
import json
import re
import os
import struct
import subprocess
import sys
import textwrap
import tomllib
import warnings
import zlib
from pathlib import Path

import numpy as np

SCALE = 1.25
SUPPLY_V = 0.70
LIMIT_PCT = 3.0

# The top's share of the drop at peak-workload power, as the requirements
# share it out. It is judged here on the top's worst instance, at 1.0 times
# peak, at the signed-off bump origin.
TOP_LIMIT_PCT = 1.9

# At other bump origins the top's own cells are held to the placements'
# limit at 1.25 times peak, that is 2.4% at peak.
SWEEP_TOP_LIMIT_PCT = LIMIT_PCT / SCALE

# The solver gives a block one voltage for each rail. The top's cells within
# this distance of a tile's edge show the grid around it, and the worse of
# the two is taken, which can only overstate the drop at the tile's pins.
EDGE_UM = 5.0
NETS = ("VDD", "VSS")
CONVERT = os.environ.get("CONVERT", "convert")
DROP_ITEM = re.compile(r"^([\d.]+) %")


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_record(folder, layout):
    """A sign-off run's report, provided it was made on the current layout.
    The layout is found by content, among the run's inputs or as the run's
    own copy of it, which a run of some checks alone lists no input for."""
    report = Path(folder) / "report.json"
    if not report.is_file():
        return None, f"{report} missing"
    if not Path(layout).is_file():
        return None, f"{layout} missing"
    data = json.loads(report.read_text())
    digest = sha256(layout)
    copy = Path(folder) / "layout" / Path(layout).name
    if digest not in data.get("inputs", {}).values() and not (copy.is_file() and sha256(copy) == digest):
        return None, f"{report} was made on another layout than {layout}"
    return data, f"{report} ({data.get('verdict')})"


# ============================================================================
# Record: peak-workload figures for the drop session
# ============================================================================

def record(args):
    tile, notes = None, []
    for chosen in args.tile_record:
        tile, note = load_record(chosen, args.tile_def)
        notes.append(note)
        if tile is not None:
            break
    if tile is None:
        raise CannotRun(f"no tile sign-off record of the current layout: {'; '.join(notes)}")
    checks = tile.get("checks", {})
    try:
        tile_mw = float(checks["power"]["figures"]["power_mw"]["value"])
        items = {item["name"]: item["text"] for item in checks["ir"]["items"]}
    except (KeyError, TypeError, ValueError):
        raise CannotRun(f"{note}: no power figure or drop items")
    drops = {}
    for net in NETS:
        match = DROP_ITEM.match(items.get(f"drop/{net}", ""))
        if not match:
            raise CannotRun(f"{note}: unparsed drop item of {net}")
        drops[net] = float(match.group(1))

    cluster, cluster_note = load_record(args.cluster_record, args.cluster_def)
    instances = "none"
    if cluster is not None:
        table = Path(args.cluster_record) / "power" / "instances.tsv"
        if cluster.get("checks", {}).get("power", {}).get("status") == "pass" and table.is_file():
            instances = str(table)
        else:
            cluster_note += ", without a passed power table"

    # The memories count at the specification's 3 and 5 mW, or as the
    # sign-off counts them: each instance's power in its table plus what the
    # limits' macro_mw adds to each instance of that macro.
    added = "none"
    if args.memory_count == "signoff":
        if instances == "none":
            raise CannotRun(f"the sign-off's memory count needs a passed cluster power table: {cluster_note}")
        limits = tomllib.loads(Path(args.limits).read_text())
        table = limits.get("power", {}).get("macro_mw", {})
        if not isinstance(table, dict) or not all(isinstance(mw, (int, float)) for mw in table.values()):
            raise CannotRun(f"{args.limits}: unreadable [power] macro_mw table")
        added = " ".join(f"{name}={float(mw):g}" for name, mw in sorted(table.items())) or "nothing"

    lines = [
        f"scale             {SCALE}",
        f"supply_v          {SUPPLY_V}",
        f"tile_mw           {tile_mw:.4f}",
        f"tile_VDD_pct      {drops['VDD']:.5f}",
        f"tile_VSS_pct      {drops['VSS']:.5f}",
        f"tile_source       {note}",
        f"tile_voltages     {Path(chosen) / 'ir'}",
        f"cluster_instances {instances}",
        f"cluster_source    {cluster_note}",
        f"memory_count      {args.memory_count}",
        f"memory_added_mw   {added}",
    ]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


# ============================================================================
# Judge: sums, table and maps
# ============================================================================

def read_pairs(path):
    pairs = {}
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    for line in Path(path).read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) != 2:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        pairs[fields[0]] = fields[1].strip()
    return pairs


def read_outlines(path):
    die, tiles = None, []
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 6:
            raise CannotRun(f"{path}: unparsed line '{line}'")
        box = tuple(float(value) for value in fields[2:])
        if fields[0] == "die":
            die = box
        elif fields[0] == "gemm_tile":
            tiles.append((fields[1], box))
    if die is None or len(tiles) != 8:
        raise CannotRun(f"{path}: die {die}, {len(tiles)} tiles, expected 8")
    return die, sorted(tiles, key=lambda tile: tile[1][0])


def read_voltages(path):
    """Instance name, x, y and voltage of every row of a voltage file."""
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    names, points = [], []
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if not header or header[0] != "Instance" or header[-1] != "Voltage":
            raise CannotRun(f"{path}: unexpected header {header}")
        for row in rows:
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except (IndexError, ValueError):
                raise CannotRun(f"{path}: unparsed row {row}")
            names.append(row[0].replace("\\", ""))
    if not points:
        raise CannotRun(f"{path} holds no rows")
    return names, np.array(points)


def drop_of(net, volts, supply):
    return supply - volts if net == "VDD" else volts


# Blue at no drop through green and yellow to red at the limit, dark red above
RAMP = np.array([[40, 60, 200], [40, 170, 220], [60, 190, 80], [240, 220, 40], [230, 50, 30]], float)


def colour(value):
    position = np.clip(value / LIMIT_PCT, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    rgb = RAMP[low] * (1.0 - weight) + RAMP[low + 1] * weight
    rgb[value > LIMIT_PCT] = (120, 0, 0)
    rgb[np.isnan(value)] = (255, 255, 255)
    return rgb.astype(np.uint8)


def write_png(path, rgb, text):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"tEXt", b"Description\x00" + text.encode("latin-1", "replace"))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def footprint_grid(points, box, offset_pct, supply, net):
    """Total drop over one tile footprint: the top's drop at the tile plus the
    tile's own drop at each of its cells, scaled. Bins of 1 um, top row first,
    take their worst cell, and empty bins take their worst neighbour. Also
    gives the worst cell in the cluster's coordinates."""
    width = int(np.ceil(box[2] - box[0]))
    height = int(np.ceil(box[3] - box[1]))
    grid = np.full((height, width), np.nan)
    drops = offset_pct + SCALE * 100.0 * drop_of(net, points[:, 2], supply) / supply
    columns = np.clip(points[:, 0].astype(int), 0, width - 1)
    rows = np.clip(height - 1 - points[:, 1].astype(int), 0, height - 1)
    np.fmax.at(grid, (rows, columns), drops)
    for _ in range(3):
        empty = np.isnan(grid)
        if not empty.any():
            break
        padded = np.pad(grid, 1, constant_values=np.nan)
        with warnings.catch_warnings():
            warnings.simplefilter("ignore", RuntimeWarning)
            around = np.nanmax(np.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)]), axis=0)
        grid[empty] = around[empty]
    worst = int(np.argmax(drops))
    return grid, (box[0] + points[worst, 0], box[1] + points[worst, 1], float(drops[worst]))


def read_bumps(path):
    """Net and centre of every bump, and the pad size, from the drop session."""
    if not Path(path).is_file():
        raise CannotRun(f"{path} missing")
    pad, origin, bumps = None, None, []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) == 2 and fields[0] == "pad_um":
            pad = float(fields[1])
        elif len(fields) == 4 and fields[0] == "origin_um" and fields[1] in ("signoff", "given"):
            origin = (fields[1], float(fields[2]), float(fields[3]))
        elif len(fields) == 3 and fields[0] in NETS:
            bumps.append((fields[0], float(fields[1]), float(fields[2])))
        else:
            raise CannotRun(f"{path}: unparsed line '{line}'")
    if pad is None or origin is None or not bumps:
        raise CannotRun(f"{path}: no pad size, no origin or no bumps")
    return pad, origin, bumps


# ============================================================================
# Maps
# ============================================================================

PIXELS_PER_UM = 4
MARGIN_UM = 8.0
BAR_TOP_PCT = 1.1 * LIMIT_PCT
FONT = "DejaVu-Sans"


def draw_ring(image, centre_x, centre_y, radius):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.hypot(columns - centre_x, rows - centre_y)
    image[(distance >= radius - 1.5) & (distance <= radius + 1.5)] = (0, 0, 0)
    image[(distance >= radius + 1.5) & (distance <= radius + 3.0)] = (255, 255, 255)
    image[(distance >= radius - 3.0) & (distance < radius - 1.5)] = (255, 255, 255)
    image[int(round(centre_y)), max(0, int(centre_x - radius - 6)):int(centre_x - radius + 1)] = (0, 0, 0)
    image[int(round(centre_y)), int(centre_x + radius):int(centre_x + radius + 7)] = (0, 0, 0)


def draw_box(image, left, top, right, bottom, dashed, colour_rgb):
    """Outline of a box in pixels, two pixels wide, clipped to the image."""
    height, width, _ = image.shape
    for edge in range(2):
        for y in (top + edge, bottom - edge):
            if 0 <= y < height:
                for x in range(max(left, 0), min(right, width)):
                    if not dashed or (x // 6) % 2 == 0:
                        image[y, x] = colour_rgb
        for x in (left + edge, right - edge):
            if 0 <= x < width:
                for y in range(max(top, 0), min(bottom, height)):
                    if not dashed or (y // 6) % 2 == 0:
                        image[y, x] = colour_rgb


def draw_map(path, grid, box, net, supply, pad_um, bumps, worst, header, footer, description):
    """One rail over one tile footprint, with the bumps around it, the worst
    cell ringed and a colour bar in percent of the supply and in mV. The
    text is set by ImageMagick, which the layout pictures also use."""
    scale = PIXELS_PER_UM
    left_um, top_um = box[0] - MARGIN_UM, box[3] + MARGIN_UM
    panel_w = int(round((box[2] - box[0] + 2 * MARGIN_UM) * scale))
    panel_h = int(round((box[3] - box[1] + 2 * MARGIN_UM) * scale))
    header_h, footer_h, line_h = 46, 18 + 15 * len(footer), 15
    origin_x, origin_y = 14, header_h
    bar_x = origin_x + panel_w + 22
    width, height = 600, header_h + panel_h + footer_h
    image = np.full((height, width, 3), 255, np.uint8)

    # Footprint and its margin
    panel = np.full((panel_h, panel_w, 3), 225, np.uint8)
    tile = colour(grid).repeat(scale, 0).repeat(scale, 1)
    offset = int(round(MARGIN_UM * scale))
    panel[offset:offset + tile.shape[0], offset:offset + tile.shape[1]] = tile[:panel_h - offset, :panel_w - offset]
    draw_box(panel, offset - 1, offset - 1, offset + tile.shape[1], offset + tile.shape[0], False, (0, 0, 0))

    # Bump pads over and around the tile
    labels = []
    half = pad_um / 2
    for bump_net, x, y in bumps:
        pad_left = int(round((x - half - left_um) * scale))
        pad_top = int(round((top_um - y - half) * scale))
        pad_size = int(round(pad_um * scale))
        if pad_left + pad_size < 0 or pad_top + pad_size < 0 or pad_left > panel_w or pad_top > panel_h:
            continue
        dashed = bump_net != "VDD"
        draw_box(panel, pad_left, pad_top, pad_left + pad_size, pad_top + pad_size, dashed, (0, 0, 0))
        centre_x, centre_y = pad_left + pad_size / 2, pad_top + pad_size / 2
        if 12 < centre_x < panel_w - 12 and 8 < centre_y < panel_h - 8:
            labels.append((origin_x + centre_x - 12, origin_y + centre_y + 4, bump_net, 10))

    # Worst cell
    worst_x = (worst[0] - left_um) * scale
    worst_y = (top_um - worst[1]) * scale
    draw_ring(panel, worst_x, worst_y, 7)
    image[origin_y:origin_y + panel_h, origin_x:origin_x + panel_w] = panel

    # Colour bar from no drop to above the limit, in percent and mV
    bar_top, bar_h = origin_y + offset, tile.shape[0]
    values = np.linspace(BAR_TOP_PCT, 0.0, bar_h)[:, None].repeat(18, 1)
    image[bar_top:bar_top + bar_h, bar_x:bar_x + 18] = colour(values)
    texts = [(bar_x - 4, bar_top - 22, "drop, % and mV", 10)]
    for step in range(int(round(LIMIT_PCT / 0.5)) + 1):
        pct = 0.5 * step
        row = bar_top + int(round((BAR_TOP_PCT - pct) / BAR_TOP_PCT * (bar_h - 1)))
        image[row, bar_x:bar_x + 24] = 0
        if pct == LIMIT_PCT:
            image[row - 1:row + 2, bar_x - 4:bar_x + 24] = 0
        texts.append((bar_x + 28, row + 4, f"{pct:.1f} %   {10 * pct * supply:.1f} mV", 10))
    texts.append((bar_x + 28, bar_top + 10, f"above {LIMIT_PCT:.1f} %", 10))

    for index, line in enumerate(header):
        texts.append((origin_x, 16 + index * line_h, line, 11))
    for index, line in enumerate(footer):
        texts.append((origin_x, origin_y + panel_h + 18 + index * line_h, line, 10))

    raw = Path(path).with_suffix(".raw.png")
    write_png(raw, image, description)
    command = [CONVERT, str(raw), "-font", FONT, "-fill", "black"]
    for x, y, text, size in labels + texts:
        command += ["-pointsize", str(size), "-annotate", f"+{int(x)}+{int(y)}", text.replace("%", "%%")]
    command += ["-set", "comment", description, str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    raw.unlink()
    if result.returncode != 0 or not Path(path).is_file():
        raise CannotRun(f"{CONVERT} could not set the text of {path}: {result.stderr.strip()}")


def judge(args):
    settings = read_pairs(args.settings)
    power = read_pairs(Path(args.session) / "power.txt")
    die, tiles = read_outlines(Path(args.session) / "outlines.txt")
    supply = float(settings["supply_v"])
    scale = float(settings["scale"])
    if abs(scale - SCALE) > 1e-9 or abs(float(power["scale"]) - SCALE) > 1e-9:
        raise CannotRun(f"the session ran at {power['scale']} times peak, not {SCALE}")

    try:
        total_mw = sum(float(power[f"{kind}_mw"]) for kind in ("gemm_tile", "memories", "logic"))
    except (KeyError, ValueError):
        raise CannotRun(f"{args.session}/power.txt: no power of the tiles, memories or logic")
    pad_um, origin, bumps = read_bumps(Path(args.session) / "bumps.txt")
    top = {net: read_voltages(Path(args.session) / f"{net}.voltage.csv") for net in NETS}
    own = {net: read_voltages(Path(settings["tile_voltages"]) / f"{net}.voltage.csv")[1] for net in NETS}
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lines = [
        "drop per tile placement at 1.25 times peak-workload power",
        f"layout       {args.layout}",
        f"tile power   {float(settings['tile_mw']):.2f} mW a tile at peak, from {settings['tile_source']}",
        f"top cells    {float(power['logic_mw']):.2f} mW at peak, "
        + ("from the cluster sign-off run's power table" if power["logic_source"] == "record"
           else "computed on the final layout with every input toggling once in two cycles "
                f"(the cluster sign-off record: {settings['cluster_source']})"),
        f"memories     {float(power['memories_mw']):.2f} mW at peak "
        + ("(3 mW and 5 mW a macro)" if settings.get("memory_count", "specification") == "specification"
           else f"(the sign-off's count: each instance's power in its table, plus {settings['memory_added_mw']})"),
        f"total        {total_mw:.2f} mW at peak, {total_mw / supply:.1f} mA a rail; "
        f"{SCALE * total_mw:.2f} mW and {SCALE * total_mw / supply:.1f} mA a rail at {SCALE} times peak",
        f"feed points  bump array of the cluster flow at "
        + (f"its sign-off origin ({origin[1]:.1f}, {origin[2]:.1f}) um" if origin[0] == "signoff"
           else f"the origin ({origin[1]:.1f}, {origin[2]:.1f}) um given for this run, not the sign-off origin"),
        f"limit        {LIMIT_PCT:.1f}% of {supply:.2f} V a rail, top at the tile's supply pins "
        f"plus the tile's own worst drop, both at {SCALE} times peak",
        "",
        f"{'placement':<10} {'x_um':>8} {'net':<4} {'pins_%':>7} {'top_%':>7} {'tile_%':>7} {'sum_%':>7}",
    ]
    run = textwrap.wrap(f"Run: {args.command_text}, at commit {args.commit}", 92)
    results = []
    pictures = []
    misses = 0
    for index, (name, box) in enumerate(tiles):
        for net in NETS:
            names, points = top[net]
            rows = [row for row, instance in enumerate(names) if instance == name]
            if not rows:
                raise CannotRun(f"{name} has no row in the {net} voltage file")
            drops = 100.0 * drop_of(net, points[:, 2], supply) / supply
            near = ((points[:, 0] > box[0] - EDGE_UM) & (points[:, 0] < box[2] + EDGE_UM)
                    & (points[:, 1] > box[1] - EDGE_UM) & (points[:, 1] < box[3] + EDGE_UM))
            pins_pct = float(drops[rows].max())
            top_pct = max(pins_pct, float(drops[near].max()))
            tile_pct = SCALE * float(settings[f"tile_{net}_pct"])
            total = top_pct + tile_pct
            ok = total <= LIMIT_PCT
            misses += not ok
            results.append((index, net, pins_pct, top_pct, tile_pct, total, ok))
            lines.append(f"{'g_tile[%d]' % index:<10} {box[0]:8.2f} {net:<4} {pins_pct:7.3f} {top_pct:7.3f} "
                         f"{tile_pct:7.3f} {total:7.3f}")

            # The worst cell of the map carries the judged sum, since the top's
            # part is one figure for the whole footprint.
            grid, worst = footprint_grid(own[net], box, top_pct, supply, net)
            header = [
                f"g_tile[{index}], {net}: static drop at {SCALE} times peak, top and tile summed",
                f"Worst {total:.3f} % = {10 * total * supply:.2f} mV at ({worst[0]:.1f}, {worst[1]:.1f}) um "
                f"(ringed), limit {LIMIT_PCT:.1f} % = {10 * LIMIT_PCT * supply:.1f} mV: "
                + ("pass" if ok else "MISS"),
            ]
            footer = [
                f"Top {top_pct:.3f} % at the tile's pins and cells within {EDGE_UM:.0f} um, plus the tile's own "
                f"drop at each cell (worst {tile_pct:.3f} %).",
                f"Bump pads of {pad_um:.0f} um, array origin ({origin[1]:.1f}, {origin[2]:.1f}) um: VDD solid, "
                f"VSS dashed. Percent of {supply:.2f} V. Cluster coordinates in um.",
                f"Layout: {args.layout}",
            ] + run
            if args.no_maps:
                continue
            picture = out / f"tile_{index}_{net}.png"
            draw_map(picture, grid, box, net, supply, pad_um, bumps, worst, header, footer,
                     f"g_tile[{index}] {net} drop at {SCALE} times peak, worst {total:.3f} %. "
                     f"{args.layout}. {args.command_text}, at commit {args.commit}")
            pictures.append(picture)

    lines.append("")
    for net in NETS:
        names, points = top[net]
        drops = 100.0 * drop_of(net, points[:, 2], supply) / supply / SCALE
        worst = int(np.argmax(drops))
        ok = drops[worst] <= args.top_limit
        misses += not ok
        lines.append(f"{'PASS' if ok else 'MISS'}  {f'top/{net}':<16} {drops[worst]:.3f}% at 1.0 times peak "
                     f"at {names[worst]} ({points[worst, 0]:.1f}, {points[worst, 1]:.1f}), "
                     f"at most {args.top_limit:.1f} "
                     + ("(the top's share)" if args.top_limit == TOP_LIMIT_PCT else f"({LIMIT_PCT:.1f} at {SCALE} times peak)"))
    lines += ["", "pins_% is the top's drop at the tile's supply pins, top_% the worse of that and the "
              f"top's cells within {EDGE_UM:.0f} um of the tile."]
    if pictures:
        lines += ["", "Maps of the total drop over each footprint and rail, with the bumps, the worst cell and "
                  "a scale in % and mV:"]
        lines += [f"  {picture}" for picture in pictures]
    else:
        lines += ["", "No maps drawn (--no-maps)."]
    lines.append("")
    for index, net, pins_pct, top_pct, tile_pct, total, ok in results:
        lines.append(f"{'PASS' if ok else 'MISS'}  {f'g_tile[{index}]/{net}':<16} {total:.3f}% "
                     f"(top {top_pct:.3f} + tile {tile_pct:.3f}, at most {LIMIT_PCT:.1f})")
    return lines, misses


# ============================================================================
# Sweep: the reports of one run at each bump origin, in one table
# ============================================================================

TOP_ITEM = re.compile(r"^(PASS|MISS)  top/(VDD|VSS)\s+([\d.]+)% at 1.0 times peak at (\S+) \(([-\d.]+), ([-\d.]+)\)")
TILE_ITEM = re.compile(r"^(PASS|MISS)  g_tile\[(\d)\]/(VDD|VSS)\s+([\d.]+)% ")
ORIGIN_ITEM = re.compile(r"^feed points .* origin \(([-\d.]+), ([-\d.]+)\) um")


def sweep(args):
    """Each origin's top drop per rail at peak and worst tile placement per
    rail at 1.25 times peak. Every report must be whole and must have run at
    the origin that its folder names."""
    rows, misses, folders = [], 0, {}
    for folder in args.folders:
        report = Path(folder) / "report.txt"
        if not report.is_file():
            raise CannotRun(f"{report} missing")
        text = report.read_text().splitlines()
        if not text or text[-1] not in ("IR PLACEMENTS PASS",) and not text[-1].startswith("IR PLACEMENTS FAIL"):
            raise CannotRun(f"{report}: the check did not run to its end")
        origin, top, tiles = None, {}, {net: [] for net in NETS}
        for line in text:
            if (match := ORIGIN_ITEM.match(line)):
                origin = (float(match.group(1)), float(match.group(2)))
            elif (match := TOP_ITEM.match(line)):
                top[match.group(2)] = (float(match.group(3)), match.group(4), match.group(5), match.group(6))
            elif (match := TILE_ITEM.match(line)):
                tiles[match.group(3)].append((float(match.group(4)), int(match.group(2))))
        wanted = tuple(float(value) for value in Path(folder).name.split("_")[1:3])
        if origin is None or origin != wanted:
            raise CannotRun(f"{report}: origin {origin}, the folder names {wanted}")
        if set(top) != set(NETS) or any(len(tiles[net]) != 8 for net in NETS):
            raise CannotRun(f"{report}: not every top and placement item found")
        worst = {net: max(tiles[net]) for net in NETS}
        ok = all(top[net][0] <= SWEEP_TOP_LIMIT_PCT and worst[net][0] <= LIMIT_PCT for net in NETS)
        misses += not ok
        rows.append((origin, top, worst, ok))
        folders[origin] = Path(folder).name

    lines = [
        f"drop at each bump origin: the top's worst cell at peak (at most {SWEEP_TOP_LIMIT_PCT:.1f}%, that is "
        f"{LIMIT_PCT:.1f}% at {SCALE} times peak) and the worst tile placement at {SCALE} times peak "
        f"(at most {LIMIT_PCT:.1f}%)",
        "",
        f"{'x_um':>6} {'y_um':>6}  {'top_VDD':>7} {'top_VSS':>7}  {'tile_VDD':>8} {'at':>3}  {'tile_VSS':>8} {'at':>3}",
    ]
    for origin, top, worst, ok in sorted(rows):
        lines.append(f"{origin[0]:6.1f} {origin[1]:6.1f}  {top['VDD'][0]:7.3f} {top['VSS'][0]:7.3f}  "
                     f"{worst['VDD'][0]:8.3f} {worst['VDD'][1]:3d}  {worst['VSS'][0]:8.3f} {worst['VSS'][1]:3d}"
                     + ("" if ok else "  MISS"))
    lines.append("")
    for net in NETS:
        origin, top, worst, ok = max(rows, key=lambda row: row[1][net][0])
        lines.append(f"worst top/{net}:  {top[net][0]:.3f}% at origin ({origin[0]:.1f}, {origin[1]:.1f}), "
                     f"at {top[net][1]} ({top[net][2]}, {top[net][3]})")
        origin, top, worst, ok = max(rows, key=lambda row: row[2][net][0])
        lines.append(f"worst tile/{net}: {worst[net][0]:.3f}% at origin ({origin[0]:.1f}, {origin[1]:.1f}), "
                     f"g_tile[{worst[net][1]}]")
    lines.append(f"{len(rows)} origins, {misses} with a miss")

    # The worst placement of all, for its maps: folder, tile and rail
    origin, net, index, value = max(((row[0], net, row[2][net][1], row[2][net][0]) for row in rows for net in NETS),
                                    key=lambda entry: entry[3])
    Path(args.out).with_name("worst.txt").write_text(f"{folders[origin]} {index} {net} {value:.3f}\n")
    return lines, misses


# ============================================================================
# Margin: the sign-off's own drop at the signed-off origin
# ============================================================================

# The sign-off judges the top's drop against its 1.9% share. The grid is
# held to 0.2 points inside that share on each rail, read from the
# cluster's sign-off run on the current layout.
MARGIN_LIMIT_PCT = 1.7


def margin(args):
    record, note = load_record(args.record, args.layout)
    if record is None:
        raise CannotRun(f"no cluster sign-off record of the current layout: {note}")
    ir = record.get("checks", {}).get("ir", {})
    if ir.get("status") != "pass":
        raise CannotRun(f"{note}: the sign-off's drop check did not pass ({ir.get('status')})")
    items = {item["name"]: item["text"] for item in ir.get("items", [])}
    lines, misses = [f"sign-off drop at the signed-off origin, from {note}", ""], 0
    for net in NETS:
        match = DROP_ITEM.match(items.get(f"drop/{net}", ""))
        if not match:
            raise CannotRun(f"{note}: unparsed drop item of {net}")
        value = float(match.group(1))
        ok = value <= args.limit
        misses += not ok
        lines.append(f"{'PASS' if ok else 'MISS'}  drop/{net:<4} {value:.3f}% at most {args.limit:.2f} "
                     f"(0.2 points inside the top's {TOP_LIMIT_PCT:.1f}% share): {items[f'drop/{net}']}")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Drop of both levels at each tile placement.")
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("record", help="peak-workload figures for the drop session")
    first.add_argument("--tile-record", required=True, nargs="+",
                       help="sign-off output folders of the tile, the first of the current layout taken")
    first.add_argument("--tile-def", required=True)
    first.add_argument("--cluster-record", required=True)
    first.add_argument("--cluster-def", required=True)
    first.add_argument("--out", required=True)
    first.add_argument("--memory-count", choices=("specification", "signoff"), default="specification",
                       help="memories at the specification's 3 and 5 mW, or as the sign-off counts them")
    first.add_argument("--limits", default="signoff/gemm_cluster.limits.toml",
                       help="the limits whose [power] macro_mw the sign-off adds")
    second = commands.add_parser("judge", help="sums, table and maps")
    second.add_argument("--settings", required=True)
    second.add_argument("--session", required=True, help="folder of the drop session")
    second.add_argument("--layout", required=True)
    second.add_argument("--out", required=True)
    second.add_argument("--report", required=True)
    second.add_argument("--command", dest="command_text", required=True, help="the command that ran the check")
    second.add_argument("--commit", required=True)
    second.add_argument("--no-maps", action="store_true", help="judge only, draw no maps")
    second.add_argument("--top-limit", type=float, default=TOP_LIMIT_PCT,
                        help=f"bar of the top's worst cell at peak, in %% (default the top's share, {TOP_LIMIT_PCT})")
    third = commands.add_parser("sweep", help="one table of the runs at each bump origin")
    third.add_argument("--out", required=True)
    third.add_argument("folders", nargs="+", help="folders named o_X_Y, one run each")
    fourth = commands.add_parser("margin", help="the sign-off's own drop against the grid's margin")
    fourth.add_argument("--record", required=True, help="the cluster's sign-off output folder")
    fourth.add_argument("--layout", required=True, help="the final DEF that the record must be of")
    fourth.add_argument("--limit", type=float, default=MARGIN_LIMIT_PCT)
    fourth.add_argument("--out", required=True)
    args = parser.parse_args()

    if args.command == "margin":
        try:
            lines, misses = margin(args)
        except (CannotRun, OSError, ValueError, KeyError) as error:
            lines, misses = [f"ERROR {error}"], None
        summary = ("IR MARGIN ERROR: the record could not be read" if misses is None
                   else f"IR MARGIN FAIL: {misses} rail(s) over {args.limit:.2f}%" if misses else "IR MARGIN PASS")
        text = "\n".join(lines + ["", summary]) + "\n"
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
        print(text, end="")
        sys.exit(2 if misses is None else 1 if misses else 0)

    if args.command == "sweep":
        try:
            lines, misses = sweep(args)
        except (CannotRun, OSError, ValueError) as error:
            lines, misses = [f"ERROR {error}"], None
        summary = ("IR ORIGIN SWEEP ERROR: the sweep could not be read" if misses is None
                   else f"IR ORIGIN SWEEP FAIL: {misses} origin(s) with a miss" if misses else "IR ORIGIN SWEEP PASS")
        text = "\n".join(lines + ["", summary]) + "\n"
        Path(args.out).write_text(text)
        print(text, end="")
        sys.exit(2 if misses is None else 1 if misses else 0)

    if args.command == "record":
        try:
            record(args)
        except (CannotRun, OSError, ValueError, KeyError) as error:
            print(f"ERROR {error}")
            sys.exit(2)
        return

    try:
        lines, misses = judge(args)
    except (CannotRun, OSError, ValueError, KeyError) as error:
        lines, misses = [f"ERROR {error}"], None
    if misses is None:
        summary = "IR PLACEMENTS ERROR: the check could not run"
    elif misses:
        summary = f"IR PLACEMENTS FAIL: {misses} miss(es)"
    else:
        summary = "IR PLACEMENTS PASS"
    text = "\n".join(lines + ["", summary]) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    sys.exit(2 if misses is None else 1 if misses else 0)


if __name__ == "__main__":
    # A fault of this script is no miss of the design
    try:
        main()
    except Exception as error:
        print(f"ERROR {type(error).__name__}: {error}")
        sys.exit(2)
