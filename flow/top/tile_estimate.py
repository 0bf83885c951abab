#!/usr/bin/env python3
# Estimated tile views

import argparse
import os

M4_OFFSET, M4_PITCH = 0.012, 0.048
M5_OFFSET, M5_PITCH = 0.012, 0.048
M6_OFFSET, M6_PITCH = 0.016, 0.064

NORTH = (["clk", "tile_id[2]", "tile_id[1]", "tile_id[0]", "chunk_valid"]
         + [f"chunk[{i}]" for i in range(15, -1, -1)]
         + ["cfg_valid", "cfg_write"]
         + [f"cfg_addr[{i}]" for i in range(7, -1, -1)]
         + [f"cfg_wdata[{i}]" for i in range(31, -1, -1)]
         + ["cfg_ack"] + [f"cfg_rdata[{i}]" for i in range(31, -1, -1)])
SOUTH = (["rst_n", "scan_en"] + [f"scan_in[{i}]" for i in range(4)] + [f"scan_out[{i}]" for i in range(4)]
         + ["probe_valid"] + [f"probe_bucket[{i}]" for i in range(8)]
         + [f"probe_group[{i}]" for i in range(11)] + [f"probe_colors[{i}]" for i in range(36)]
         + ["bank_valid", "bank_hit"] + [f"bank_rule[{i}]" for i in range(12)]
         + [f"bank_action[{i}]" for i in range(4)])
WALK = ["active"] + [f"node[{i}]" for i in range(6)] + [f"color[{i}]" for i in range(6)]

OUTPUT_PREFIXES = ("cfg_ack", "cfg_rdata", "isect_out", "color_out", "walk_out", "bank_", "scan_out")


def hop_pin(side, bit):
    # isect_in_valid, isect_in[i], color_in[i] and their outputs
    if bit.startswith("color"):
        return f"color_{side}{bit[5:]}"
    if bit == "valid":
        return f"isect_{side}_valid"
    return f"isect_{side}{bit}"


def on_track(value, offset, pitch):
    return offset + round((value - offset) / pitch) * pitch


def is_output(name):
    return name.startswith(OUTPUT_PREFIXES)


def plan(width, height, groups):
    # Return {pin: (layer, x0, y0, x1, y1)}, the power straps and the hop band
    pins = {}
    hop = ["valid"] + [f"[{i}]" for i in range(groups)] + [f"color[{i}]" for i in range(36)]

    # north and south edge pins on M5, grouped about the centre
    for names, top in ((NORTH, True), (SOUTH, False)):
        pitch = 8 * M5_PITCH
        start = width / 2 - pitch * (len(names) // 2)
        for index, name in enumerate(names):
            x = width / 2 if name == "clk" else start + index * pitch
            if name != "clk" and abs(x - width / 2) < 1.0:
                x += 2.0
            x = on_track(x, M5_OFFSET, M5_PITCH)
            y0, y1 = (height - 0.192, height) if top else (0.0, 0.192)
            pins[name] = ("M5", x - 0.012, y0, x + 0.012, y1)

    # walk hand-off on M4, east inputs level with west outputs
    for index, field in enumerate(WALK):
        y = on_track(height - 30.0 - index * 4 * M4_PITCH, M4_OFFSET, M4_PITCH)
        pins[f"walk_in_{field}"] = ("M4", width - 0.192, y - 0.012, width, y + 0.012)
        pins[f"walk_out_{field}"] = ("M4", 0.0, y - 0.012, 0.192, y + 0.012)

    # hop pins: M5 squares, one M6 track a bit, seven tracks of ten used
    band_bottom = on_track(40.0, M6_OFFSET, M6_PITCH)
    columns = {"out": on_track(36.5, M5_OFFSET, M5_PITCH), "in": on_track(42.0, M5_OFFSET, M5_PITCH)}
    track = 0
    for index, bit in enumerate(hop):
        if track % 10 >= 7:
            track += 3
        y = band_bottom + track * M6_PITCH
        for side, column in columns.items():
            x = column + (index % 4) * M5_PITCH
            pins[hop_pin(side, bit)] = ("M5", x - 0.012, y - 0.048, x + 0.012, y + 0.048)
        track += 1
    band = (band_bottom - M6_PITCH, band_bottom + track * M6_PITCH)

    # M5 power straps, clear of the hop pin columns
    straps = []
    for k in range(int(width / 10.8) + 1):
        for net, x in (("VDD", 2.0 + 10.8 * k), ("VSS", 7.4 + 10.8 * k)):
            x = on_track(x, M5_OFFSET, M5_PITCH)
            if x + 0.5 > width:
                continue
            if any(column - 0.5 < x < column + 4 * M5_PITCH + 0.5 for column in columns.values()):
                x += 1.2
            straps.append((net, x - 0.12, 0.6, x + 0.12, height - 0.6))
    windows = [(column - 0.2, column + 4 * M5_PITCH + 0.2) for column in columns.values()]
    return pins, straps, band, windows


def write_lef(path, width, height, groups):
    pins, straps, band, windows = plan(width, height, groups)
    lines = [
        "VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
        "MACRO pce_tile",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN pce_tile 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, (layer, x0, y0, x1, y1) in pins.items():
        direction = "OUTPUT" if is_output(name) else "INPUT"
        use = "CLOCK" if name == "clk" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", f"    USE {use} ;",
                  "    PORT", f"      LAYER {layer} ;",
                  f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;",
                  "    END", f"  END {name}"]
    for net in ("VDD", "VSS"):
        use = "POWER" if net == "VDD" else "GROUND"
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER M5 ;"]
        lines += [f"        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
                  for strap_net, x0, y0, x1, y1 in straps if strap_net == net]
        lines += ["    END", f"  END {net}"]

    # obstructions: M1 to M3 whole, M4 clear of the walk pins, M5 clear of edges and hop columns
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines += ["    LAYER M4 ;", f"      RECT 0.400 0.000 {width - 0.4:.3f} {height:.3f} ;"]
    lines += ["    LAYER M5 ;"]
    left = 0.0
    for x0, x1 in sorted(windows):
        lines += [f"      RECT {left:.3f} 0.400 {x0:.3f} {height - 0.4:.3f} ;",
                  f"      RECT {x0:.3f} 0.400 {x1:.3f} {band[0]:.3f} ;",
                  f"      RECT {x0:.3f} {band[1]:.3f} {x1:.3f} {height - 0.4:.3f} ;"]
        left = x1
    lines += [f"      RECT {left:.3f} 0.400 {width:.3f} {height - 0.4:.3f} ;", "  END", "END pce_tile", "", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))
    return pins, band


def write_lib(path, pins, width, height):
    # SS view in ps and fF: registered ports, the hop output after the bitmap read
    def arcs(name):
        if is_output(name):
            base = 320.0 if name.startswith(("isect_out", "color_out")) else 150.0
            table = ", ".join(f"{base + 1.2 * load:.1f}" for load in (1, 10, 50))
            slew = ", ".join(f"{12 + 1.5 * load:.1f}" for load in (1, 10, 50))
            return ["      timing () {", "        related_pin : \"clk\" ;", "        timing_type : rising_edge ;"] + [
                f"        {kind} (load_1d) {{ values (\"{values}\") ; }}"
                for kind, values in (("cell_rise", table), ("cell_fall", table),
                                     ("rise_transition", slew), ("fall_transition", slew))] + ["      }"]
        setup = 60.0 if name.startswith(("isect_in", "color_in")) else 50.0
        return [
            "      timing () {", "        related_pin : \"clk\" ;", "        timing_type : setup_rising ;",
            f"        rise_constraint (scalar) {{ values (\"{setup}\") ; }}",
            f"        fall_constraint (scalar) {{ values (\"{setup}\") ; }}", "      }",
            "      timing () {", "        related_pin : \"clk\" ;", "        timing_type : hold_rising ;",
            "        rise_constraint (scalar) { values (\"20.0\") ; }",
            "        fall_constraint (scalar) { values (\"20.0\") ; }", "      }"]

    lines = [
        "library (pce_tile_estimate_ss) {",
        "  delay_model : table_lookup ;",
        "  time_unit : \"1ps\" ;", "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;",
        "  pulling_resistance_unit : \"1kohm\" ;", "  leakage_power_unit : \"1nW\" ;",
        "  capacitive_load_unit (1, ff) ;",
        "  nom_process : 1 ;", "  nom_voltage : 0.63 ;", "  nom_temperature : 100 ;",
        "  slew_lower_threshold_pct_rise : 10 ;", "  slew_upper_threshold_pct_rise : 90 ;",
        "  slew_lower_threshold_pct_fall : 10 ;", "  slew_upper_threshold_pct_fall : 90 ;",
        "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
        "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
        "  default_max_transition : 320 ;",
        "  lu_table_template (load_1d) {", "    variable_1 : total_output_net_capacitance ;",
        "    index_1 (\"1, 10, 50\") ;", "  }",
    ]
    buses = {}
    for name in pins:
        base, _, bit = name.partition("[")
        buses.setdefault(base, []).append(int(bit[:-1]) if bit else None)
    for width_bits in sorted({len(bits) for bits in buses.values() if bits[0] is not None}):
        lines += [f"  type (bus{width_bits}) {{", "    base_type : array ;", "    data_type : bit ;",
                  f"    bit_width : {width_bits} ;", f"    bit_from : {width_bits - 1} ;", "    bit_to : 0 ;",
                  "  }"]
    lines += ["  cell (pce_tile) {", f"    area : {width * height:.2f} ;",
              "    dont_use : true ;", "    dont_touch : true ;", "    interface_timing : true ;"]
    for base, bits in buses.items():
        if base == "clk":
            lines += ["    pin (clk) {", "      direction : input ;", "      clock : true ;",
                      "      capacitance : 4.0 ;", "    }"]
            continue
        direction = "output" if is_output(base) else "input"
        group = f"pin ({base})" if bits[0] is None else f"bus ({base})"
        lines += [f"    {group} {{"]
        if bits[0] is not None:
            lines += [f"      bus_type : bus{len(bits)} ;"]
        lines += [f"      direction : {direction} ;"]
        lines += ["      max_capacitance : 80.0 ;"] if direction == "output" else ["      capacitance : 1.0 ;"]
        lines += arcs(base) + ["    }"]
    lines += ["  }", "}", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--groups", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    print(f"tile estimate: {args.width:.3f} x {args.height:.3f} um")
    pins, band = write_lef(os.path.join(args.out, "pce_tile.lef"), args.width, args.height, args.groups)
    write_lib(os.path.join(args.out, "pce_tile_ss.lib"), pins, args.width, args.height)
    print(f"tile estimate: {len(pins)} signal pins, hop rows {band[0]:.3f} to {band[1]:.3f} um")


if __name__ == "__main__":
    main()
