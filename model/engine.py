"""Line-level reference model of psoct_engine: framing, errors and the unit chain.

The model takes the input stream as a list of bins and, for each line start,
the configuration and calibration that the line sees. It returns the output
pixels in order, as (tdata, tuser, tlast), and the status counters. Engine(depths)
sets the line length: 512 depths for psoct_engine, 1,024 for psoct_engine_deep.
"""

import units

DEPTHS = 512
DEEP_DEPTHS = 1024


def pack_pixel(uniformity, axis_angle, retardation, uniformity_min, axis_negate=False):
    """tdata of one pixel. Below the line's UNIFORMITY_MIN only the uniformity is sent. With
    AXIS_NEGATE the angle leaves as (4096 - a) mod 4096."""
    if uniformity < uniformity_min:
        return uniformity << 24
    if axis_negate:
        axis_angle = -axis_angle % 4096
    return (uniformity << 24) | (axis_angle << 12) | retardation


def split_bin(tdata):
    parts = [(tdata >> (16 * k)) & 0xFFFF for k in range(4)]
    parts = [p - 0x10000 if p & 0x8000 else p for p in parts]
    h = (parts[0], parts[1])
    v = (parts[2], parts[3])
    return h, v


class Engine:
    def __init__(self, depths=DEPTHS):
        self.depths = depths
        self.line_bins = 2 * depths
        self.averaging = units.averaging_network(depths)
        self.counters = {"lines": 0, "early_starts": 0, "dropped_bins": 0, "dropped_lines": 0}
        self.restart_pending = False
        self.pixels = []
        self.line = None

    # one line, from its line register, through every unit
    def _issue_line(self, line):
        first_state = line["bins"][:self.depths]
        second_state = line["bins"][self.depths:]
        issued = len(second_state)
        if issued == 0:
            return
        if line["restart"]:
            self.restart_pending = False
        calibration = line["calibration"]
        gain = line["gain_shift"]
        difference = units.differential_stage()
        recursion = units.depth_recursion()
        self.averaging.start_line(line["restart"])
        for depth in range(self.depths):
            pad = depth >= issued
            if pad:
                self.averaging.pad_pixel(depth)
                tdata = 0
            else:
                h1, v1 = split_bin(first_state[depth])
                h2, v2 = split_bin(second_state[depth])
                word = units.compensate(h1, v1, h2, v2, calibration, gain)
                terms, uniformity = self.averaging.pixel(depth, word)
                retardation, axis = difference.pixel(depth, terms)
                axis_angle = recursion.pixel(depth, retardation, axis)
                tdata = pack_pixel(uniformity, axis_angle, retardation, line["uniformity_min"],
                                   line["axis_negate"])
            tuser = ((line["angle"] << 1) | 1) if depth == 0 else 0
            tlast = 1 if depth == self.depths - 1 else 0
            self.pixels.append((tdata, tuser, tlast))
        self.counters["lines"] = min(0xFFFF, self.counters["lines"] + 1)

    def _close_line(self):
        line = self.line
        self.line = None
        if line is None or line.get("done"):
            return
        if len(line["bins"]) < self.line_bins:
            self.counters["early_starts"] = min(0xFFFF, self.counters["early_starts"] + 1)
        if line["enabled"]:
            self._issue_line(line)

    def run(self, bins, line_records, calibration_versions):
        """bins: list of (tuser, tdata); line_records: per line start, (CTRL at the start, version);
        calibration_versions: version -> {angle: (row0, row1)} as cumulative tables."""
        line_index = 0
        for tuser, tdata in bins:
            if tuser & 1:
                self._close_line()
                ctrl, version = line_records[line_index]
                line_index += 1
                angle = (tuser >> 1) & 0x1FF
                enabled = bool(ctrl & 1)
                line = {
                    "angle": angle,
                    "enabled": enabled,
                    "gain_shift": (ctrl >> 8) & 0xF,
                    "uniformity_min": (ctrl >> 16) & 0xFF,
                    "axis_negate": bool(ctrl & (1 << 24)),
                    "calibration": calibration_versions[version].get(angle),
                    "restart": False,
                    "bins": [tdata],
                }
                if enabled:
                    line["restart"] = self.restart_pending
                else:
                    self.restart_pending = True
                    self.counters["dropped_lines"] = min(0xFFFF, self.counters["dropped_lines"] + 1)
                self.line = line
            elif self.line is None or len(self.line["bins"]) >= self.line_bins:
                self.counters["dropped_bins"] = min(0xFFFF, self.counters["dropped_bins"] + 1)
            else:
                self.line["bins"].append(tdata)
            if self.line is not None and len(self.line["bins"]) == self.line_bins and not self.line.get("done"):
                self.line["done"] = True
                if self.line["enabled"]:
                    self._issue_line(self.line)
        if self.line is not None and not self.line.get("done"):
            raise ValueError("the stream ends inside a line")
        return self.pixels
