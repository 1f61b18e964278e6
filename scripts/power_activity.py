#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

import numpy as np

BENCH = "imc_tb.dut"
PARTITION = BENCH + ".u_chan0"
CLOCK = BENCH + ".clk"
BUS_CLOCK = BENCH + ".bus_clk"
RESET = BENCH + ".rst_n"
SCOPES = {"imc_chan": PARTITION, "imc_top": BENCH}
CLOCK_PORTS = {"clk": "clk", "bus_clk": "bus_clk"}


class InputError(Exception):
    pass


# SHARED ARITHMETIC
# Each entry names the operands of one shared multiplier or adder, the cycles
# in which its result register loads (every cycle where none is given), and
# where the design drops some loaded results, the loads whose value is kept. Signal names are relative to the
# partition; at(name, 1) reads the cycle after.
# The filter sum is one adder with one lane (g_sum_direct) and a tree of
# carry-save rows with two (g_sum_carry_save), whose carry word the error
# stage adds.
def accumulator(lanes, filter_op):
    if lanes == 1:
        operands = ["u_nlms.g_sum_direct.base_re", "u_nlms.g_sum_direct.base_im",
                    "u_nlms.g_sum_direct.prod_re", "u_nlms.g_sum_direct.prod_im"]
    else:
        operands = [f"u_nlms.g_sum_carry_save.{name}" for name in
                    ("base_re", "base_im", "base_carry_re", "base_carry_im",
                     "k1_low", "k2_low", "k3_low", "k1_high", "k2_high", "k3_high")]
    return dict(unit="u_nlms", name="NLMS filter accumulator", operands=operands,
                loads=lambda at: at("u_nlms.mul_kind") == filter_op,
                load_text="acc_* load (mul_kind OP_FIL)",
                keeps=lambda at: ~at("u_nlms.skip"),
                discard_text="a skipped sum loads the base and drops the difference")


def arithmetic_units(lanes):
    no_op = 0
    filter_op = 1
    error_op = 2
    update_op = 3
    units = [
        dict(unit="u_mac", name="MAC multipliers (sample x coefficient)",
             operands=["u_mac.sample", "u_mac.coef"],
             loads=lambda at: at("u_mac.take") & at("u_mac.take_data"),
             load_text="product registers take the product (take and take_data); otherwise they load zero"),
        dict(unit="u_mac", name="MAC accumulator adders",
             operands=["u_mac.term_re", "u_mac.term_im", "u_mac.acc_re", "u_mac.acc_im"],
             loads=lambda at: at("u_mac.product_valid"),
             load_text="accumulator loads (product_valid)"),
        dict(unit="u_afb", name="analysis read address adder",
             operands=["u_afb.newest", "u_afb.read_branch", "u_afb.tap_offset"],
             load_text="rd_addr loads every cycle",
             keeps=lambda at: at("u_afb.reading"),
             discard_text="no read follows (reading low)"),
        dict(unit="u_sfb", name="synthesis read address adder",
             operands=["u_sfb.block", "u_sfb.read_i", "u_sfb.read_j"],
             load_text="rd_addr loads every cycle",
             keeps=lambda at: at("u_sfb.reading"),
             discard_text="no read follows (reading low)"),
        dict(unit="u_sfb", name="synthesis output saturation",
             operands=["u_sfb.acc_re", "u_sfb.acc_im"],
             loads=lambda at: at("u_sfb.acc_done"),
             load_text="z registers load (acc_done)"),
        dict(unit="u_hbrot", name="rotator multipliers (3 real, shared with the FFT)",
             operands=["u_hbrot.in_re", "u_hbrot.in_im", "u_hbrot.in_sum",
                       "u_hbrot.factor_re", "u_hbrot.factor_diff", "u_hbrot.factor_sum"],
             loads=lambda at: at("u_hbrot.take") | at("u_hbrot.select_fft"),
             load_text="prod_* load (take or select_fft)"),
        dict(unit="u_hbrot", name="rotator factor adders",
             operands=["u_hbrot.next_re", "u_hbrot.next_im"],
             loads=lambda at: at("u_hbrot.u_cg_factor.en"),
             load_text="factor registers load (fwd_next, inv_next or fft_next)"),
        dict(unit="u_hbrot", name="rotator output sums and rounding",
             operands=["u_hbrot.prod_sum", "u_hbrot.prod_re", "u_hbrot.prod_im"],
             loads=lambda at: at("u_hbrot.prod_valid"),
             load_text="a rotated output is taken (prod_valid)"),
        dict(unit="u_fft16", name="FFT butterfly adders",
             operands=["u_fft16.op_a_re", "u_fft16.op_a_im", "u_fft16.op_b_re", "u_fft16.op_b_im"],
             loads=lambda at: at("u_fft16.s1_valid"),
             load_text="sum and difference registers load (s1_valid)"),
        dict(unit="u_fft16", name="FFT twiddle product sums",
             operands=["u_fft16.prod_sum", "u_fft16.prod_re", "u_fft16.prod_im"],
             loads=lambda at: at("u_fft16.s3_valid") & ~at("u_fft16.s3_trivial"),
             load_text="a non-trivial product is written back (s3_valid, not s3_trivial)"),
        dict(unit="u_fft16", name="FFT rounding of the sum and trivial paths",
             operands=["u_fft16.sum2_re", "u_fft16.sum2_im", "u_fft16.trivial_re", "u_fft16.trivial_im"],
             loads=lambda at: at("u_fft16.s3_valid"),
             load_text="a butterfly is written back (s3_valid)"),
        dict(unit="u_fft16", name="FFT working-set write data",
             operands=["u_fft16.load_re", "u_fft16.load_im", "u_fft16.up_re", "u_fft16.up_im",
                       "u_fft16.low_re", "u_fft16.low_im"],
             loads=lambda at: at("u_fft16.load_valid") | at("u_fft16.s3_valid"),
             load_text="some position loads (load_valid or s3_valid)"),
        dict(unit="u_nrg", name="energy squares",
             operands=["u_nrg.tap_re", "u_nrg.tap_im"],
             loads=lambda at: at("u_nrg.tap_valid"),
             load_text="square registers load (tap_valid)"),
        dict(unit="u_nrg", name="energy sum of eight",
             operands=["u_nrg.square_re", "u_nrg.square_im", "u_nrg.total"],
             loads=lambda at: at("u_nrg.square_valid"),
             load_text="total loads (square_valid)"),
        accumulator(lanes, filter_op),
        dict(unit="u_nlms", name="NLMS error rounding and saturation",
             operands=["u_nlms.acc_re", "u_nlms.acc_im"] + ([] if lanes == 1 else
                       ["u_nlms.g_sum_carry_save.carry_re", "u_nlms.g_sum_carry_save.carry_im"]),
             loads=lambda at: at("u_nlms.acc_done"),
             load_text="e_i and e_q load (acc_done)"),
        dict(unit="u_nlms", name="NLMS power accumulator",
             operands=["u_nlms.square_sum", "u_nlms.power"],
             loads=lambda at: at("u_nlms.sq_valid"),
             load_text="power loads (sq_valid)"),
        dict(unit="u_nlms", name="NLMS reciprocal, regularized power",
             operands=["u_nlms.u_recip.power", "u_nlms.u_recip.delta"],
             loads=lambda at: at("u_nlms.u_recip.start"),
             load_text="q loads (start)"),
        dict(unit="u_nlms", name="NLMS reciprocal, normalization",
             operands=["u_nlms.u_recip.q"],
             loads=lambda at: at("u_nlms.u_recip.q_valid"),
             load_text="index_q and lead_q load (q_valid)"),
    ]

    # With two lanes each squarer takes its sample from a register loaded a
    # cycle earlier (g_sq_held), and its square loads a cycle after sq_go.
    if lanes == 1:
        squares = "g_sq_direct"
        square_loads = lambda at: at("u_nlms.sq_go")
        square_text = "square loads (sq_go)"
    else:
        squares = "g_sq_held"
        square_loads = lambda at: at("u_nlms.sq_valid")
        square_text = "square loads (sq_valid)"

    # Each MAC lane has its own multipliers, pre-adders, shifter, rounding
    # and squares, and its result part of lane_re and lane_im is PROD_W
    # (40) bits wide.
    for lane in range(lanes):
        named = f", lane {lane}" if lanes > 1 else ""
        result = f"[{40 * lane + 39}:{40 * lane}]"
        units += [
            dict(unit="u_nlms", name=f"NLMS lane multipliers (k1, k2, k3){named}",
                 operands=[f"u_nlms.g_mul[{lane}].{name}" for name in ("a_re", "a_sum", "a_dif", "b_re", "b_im", "b_sum")],
                 loads=lambda at: at("u_nlms.op_kind") != no_op,
                 load_text="mul_k* load (op_kind not OP_NONE)",
                 keeps=lambda at: ((at("u_nlms.op_kind") == filter_op) & ~at("u_nlms.skip", 1))
                 | (((at("u_nlms.op_kind") == error_op) | (at("u_nlms.op_kind") == update_op)) & at("u_nlms.op_upd_en")),
                 discard_text="filter products of a skipped sum, and normalized-error and update products "
                           "of a frame that does not adapt (op_upd_en low), are discarded"),
            dict(unit="u_nlms", name=f"NLMS operand pre-adders, a side{named}",
                 operands=[f"u_nlms.g_op[{lane}].a_re", f"u_nlms.g_op[{lane}].a_im"],
                 loads=lambda at, lane=lane: at("u_nlms.u_cg_op.en") & at(f"u_nlms.g_op[{lane}].a_load"),
                 load_text="op_a_* load (op_load and a_load)",
                 keeps=lambda at: at("u_nlms.op_kind", 1) != no_op,
                 discard_text="the multipliers do not take the operands in the next cycle (op_kind OP_NONE)"),
            dict(unit="u_nlms", name=f"NLMS operand pre-adders, b side{named}",
                 operands=[f"u_nlms.g_op[{lane}].b_re", f"u_nlms.g_op[{lane}].b_im"],
                 loads=lambda at: at("u_nlms.u_cg_op.en"),
                 load_text="op_b_* load (op_load)",
                 keeps=lambda at: at("u_nlms.op_kind", 1) != no_op,
                 discard_text="the multipliers do not take the operands in the next cycle (op_kind OP_NONE)"),
            dict(unit="u_nlms", name=f"NLMS update shifter{named}",
                 operands=[f"u_nlms.lane_re{result}", f"u_nlms.lane_im{result}", "u_nlms.shift"],
                 loads=lambda at: at("u_nlms.mul_kind") == update_op,
                 load_text="term_* load (mul_kind OP_UPD)",
                 keeps=lambda at: at("u_nlms.mul_upd_en"),
                 discard_text="the term is replaced by zero when the frame does not adapt (mul_upd_en low)"),
            dict(unit="u_nlms", name=f"NLMS tap rounding{named}",
                 operands=[f"u_nlms.g_rnd[{lane}].{name}" for name in ("w_re", "w_im", "t_re", "t_im")],
                 loads=lambda at: at("u_nlms.wr_go"),
                 load_text="a tap is written (wr_go)"),
            dict(unit="u_nlms", name=f"NLMS reference squares{named}",
                 operands=[f"u_nlms.{squares}.g_sq[{lane}].s_re", f"u_nlms.{squares}.g_sq[{lane}].s_im"],
                 loads=square_loads,
                 load_text=square_text),
        ]
    return units


# SRAM PORTS
# One entry per macro port. The single-port macros (u_mem_ana and, with one
# lane, one_lane.u_mem_ref and one_lane.u_mem_tap) have one port, A at the
# macro's pins, which the wrapper mem_1p256x32 gives to requester B when
# b_men is set, to requester A otherwise and to the clear while it runs; their
# entries name both requesters and have requesters=True. u_mem_syn and, with
# two lanes, two_lanes.u_mem_ref and two_lanes.u_mem_tap have the two-port
# macro. A read on the pins in cycle n lands at the end of cycle n + 1. A
# landed read is used when the landing register's value goes on as stated.
def memory_ports(lanes):
    if lanes == 2:
        return [analysis_port()] + two_lane_ports() + synthesis_ports()
    return [analysis_port()] + one_lane_ports() + synthesis_ports()


def analysis_port():
    return dict(memory="u_mem_ana", port="A", requesters=True,
                user="single port; requester A: sequencer, sample writes of slots 4 to 7 in phase 12s + 1 "
                     "and of the held samples of slots 0 to 3 in phase 12s + 50; requester B: analysis term "
                     "reads in phases 94, 95 and 0 to 45",
                landed=lambda at: at("u_afb.data_pending", 1),
                used=lambda at: at("u_mac.take", 2) & at("u_mac.take_data", 2) & ~at("u_mac.syn_en", 2),
                use_text="the term enters the MAC as an analysis product")


def synthesis_ports():
    return [
        dict(memory="u_mem_syn", port="A", user="output delay, inverse and delay writes, delay reads",
             landed=lambda at: at("u_odly.read_data", 1),
             used=lambda at: at("u_odly.live_data", 1),
             use_text="the landed word is a live output (live_data)"),
        dict(memory="u_mem_syn", port="B", user="synthesis terms",
             landed=lambda at: at("u_sfb.data_pending", 1),
             used=lambda at: at("u_mac.take", 2) & at("u_mac.take_data", 2) & at("u_mac.syn_en", 2),
             use_text="the term enters the MAC as a synthesis product"),
    ]


def one_lane_ports():
    return [
        dict(memory="u_mem_ana", port="A", requesters=True,
             user="single port; requester A: sequencer, sample writes of slots 4 to 7 in phase 12s + 1 "
                  "and of the held samples of slots 0 to 3 in phase 12s + 50; requester B: analysis term "
                  "reads in phases 94, 95 and 0 to 45",
             landed=lambda at: at("u_afb.data_pending", 1),
             used=lambda at: at("u_mac.take", 2) & at("u_mac.take_data", 2) & ~at("u_mac.syn_en", 2),
             use_text="the term enters the MAC as an analysis product"),
        dict(memory="one_lane.u_mem_ref", port="A", requesters=True,
             user="single port; requester A: canceller reads, the desired sample of slot k + 1 in phase "
                  "12k + 3 (slot 0 in phase 93) and line k + 1 one age a phase in phases 12k + 4 to 12k + 7; "
                  "requester B: FFT line writes in phases 80 to 87, the held desired samples X_0 to X_6 in "
                  "phases 92, 94, 95, 0, 1, 2 and 8, and X_7 in phase 9",
             landed=lambda at: (at("u_nlms.land_group", 1) != 0) | at("u_nlms.land_d", 1),
             use_text="landed in smp_low or desired"),
        dict(memory="one_lane.u_mem_tap", port="A", requesters=True,
             user="single port; requester A: tap writes of subband k in phases 12k + 13 to 12k + 16 from "
                  "the second holding stage; requester B: tap prefetch of subband k + 1 in phases 12k + 9 "
                  "to 12k + 12",
             landed=lambda at: at("u_nlms.land_tap", 1) != 0,
             use_text="landed in tap_word"),
    ]


# With two lanes both ports of both canceller memories read in phases
# 12k + 4 to 12k + 7, and every read lands in a prefetch group.
def two_lane_ports():
    group = lambda at: at("u_nlms.land_group", 1) != 0
    return [
        dict(memory="two_lanes.u_mem_ref", port="A",
             user="desired sample of slot k + 1 in phase 12k + 3 (slot 0 in phase 92), line k + 1 ages 0 "
                  "to 3 in phases 12k + 4 to 12k + 7; writes of X_j in phases 80 to 87",
             landed=lambda at: group(at) | at("u_nlms.land_d", 1),
             use_text="landed in smp_low or desired"),
        dict(memory="two_lanes.u_mem_ref", port="B",
             user="line k + 1 ages 4 to 7 in phases 12k + 4 to 12k + 7; line writes of X_(15-j) in phases "
                  "80 to 87",
             landed=group, use_text="landed in smp_high"),
        dict(memory="two_lanes.u_mem_tap", port="A",
             user="taps 0 to 3 of subband k + 1 in phases 12k + 4 to 12k + 7; writes of taps 0 to 3 of "
                  "subband k in phases 12k + 11 to 12k + 14",
             landed=group, use_text="landed in tap_low"),
        dict(memory="two_lanes.u_mem_tap", port="B",
             user="taps 4 to 7 of subband k + 1 in phases 12k + 4 to 12k + 7; writes of taps 4 to 7 of "
                  "subband k in phases 12k + 11 to 12k + 14",
             landed=group, use_text="landed in tap_high"),
    ]


def port_label(port):
    # A single-port memory has one row, named by the memory alone.
    return port["memory"] if port.get("requesters") else f"{port['memory']} {port['port']}"


# NETLIST
INSTANCE = re.compile(r"^  ([A-Za-z_]\w*) +(\\\S+|[A-Za-z_]\w*) *\((.*?)\);", re.M | re.S)
CELL_LINE = re.compile(r"^  (sg13g2_\w+|RM_\w+) ", re.M)
SINGLE_PORT = "RM_IHPSG13_1P_256x32_c2_bm_bist"
TWO_PORT = "RM_IHPSG13_2P_256x32_c2_bm_bist"
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]*)\s*\)")
SLICE = re.compile(r"\[(\d+):(\d+)\]$")


def read_netlist(level, path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    if not re.search(rf"^module {level}\b", text, re.M) or "endmodule" not in text:
        raise InputError(f"{path}: no module {level}")

    cells = 0
    flops = []
    gates = {}
    srams = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if not (cell.startswith("sg13g2_") or cell.startswith("RM_")):
            continue
        cells += 1
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if cell.startswith("RM_"):
            srams[name] = cell
        elif "lgcp" in cell:
            if not name.endswith(".u_gate"):
                raise InputError(f"{path}: clock gate {name} is not inside the cg wrapper")
            if "GCLK" not in pins or "CLK" not in pins:
                raise InputError(f"{path}: clock gate {name} has no GCLK or CLK pin")
            gates[pins["GCLK"]] = dict(name=name[:-len(".u_gate")], clock=pins["CLK"], level=level)
        elif re.match(r"sg13g2_s?df", cell):
            if "CLK" not in pins:
                raise InputError(f"{path}: register {name} has no CLK pin")
            flops.append(dict(name=name, net=pins["CLK"], level=level))
        elif re.match(r"sg13g2_(dl|sdl)", cell):
            raise InputError(f"{path}: latch {name} ({cell}) is not handled")
    if cells != len(CELL_LINE.findall(text)):
        raise InputError(f"{path}: {len(CELL_LINE.findall(text)) - cells} cell instances not parsed")
    if not flops:
        raise InputError(f"{path}: no registers found")

    for gate in gates.values():
        if gate["clock"] not in CLOCK_PORTS:
            raise InputError(f"{path}: clock gate {gate['name']} is clocked by {gate['clock']}, not a clock port")
    for flop in flops:
        if flop["net"] in CLOCK_PORTS:
            flop["gate"] = None
            flop["domain"] = CLOCK_PORTS[flop["net"]]
        elif flop["net"] in gates:
            flop["gate"] = gates[flop["net"]]["name"]
            flop["domain"] = CLOCK_PORTS[gates[flop["net"]]["clock"]]
        else:
            raise InputError(f"{path}: register {flop['name']} is clocked by {flop['net']}, "
                             "neither a clock port nor a clock gate")
    return flops, list(gates.values()), srams


# The SRAM rows and the per-lane units are written for the lane count given.
# The partition's macros tell the netlist's own, since two lanes put the
# canceller memories on the two-port macro under two_lanes.
def check_lanes(path, srams, lanes):
    expected = {}
    for port in memory_ports(lanes):
        expected[f"{port['memory']}.u_sram"] = SINGLE_PORT if port.get("requesters") else TWO_PORT
    wrong = [f"{name} ({srams.get(name, 'missing')})" for name in sorted(expected) if srams.get(name) != expected[name]]
    wrong += [f"{name} ({srams[name]})" for name in sorted(srams) if name not in expected]
    if wrong:
        count = "one MAC lane" if lanes == 1 else "two MAC lanes"
        raise InputError(f"{path}: the SRAMs are not those of {count}: {', '.join(wrong)}. "
                         f"The tables cover NLMS_LANES = {lanes} only")


# VCD
class Dump:
    def __init__(self, path):
        self.path = path
        self.variables = {}
        try:
            self.handle = open(path)
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        self.line_number = 0
        self.read_header()

    def read_header(self):
        scopes = []
        words = []
        for line in self.handle:
            self.line_number += 1
            words.extend(line.split())
            if "$end" not in words:
                continue
            if words[0] == "$scope" and len(words) > 2:
                scopes.append(words[2])
            elif words[0] == "$upscope" and scopes:
                scopes.pop()
            elif words[0] == "$var":
                if len(words) < 6 or not words[2].isdigit():
                    raise InputError(f"{self.path}:{self.line_number}: unparsed $var")
                width = int(words[2])
                code = words[3]
                name = words[4]
                msb, lsb = width - 1, 0
                if len(words) > 6 and words[5].startswith("["):
                    bounds = re.match(r"\[(-?\d+)(?::(-?\d+))?\]", words[5])
                    if not bounds:
                        raise InputError(f"{self.path}:{self.line_number}: unparsed range {words[5]}")
                    msb = int(bounds.group(1))
                    lsb = int(bounds.group(2)) if bounds.group(2) is not None else msb
                self.variables[".".join(scopes + [name])] = dict(id=code, width=width, msb=msb, lsb=lsb)
            elif words[0] == "$enddefinitions":
                break
            elif words[0] not in ("$date", "$version", "$timescale", "$comment"):
                raise InputError(f"{self.path}:{self.line_number}: unparsed {' '.join(words)[:40]}")
            words = []
        else:
            raise InputError(f"{self.path}: no $enddefinitions, the header is cut")
        if not self.variables:
            raise InputError(f"{self.path}: no variables")

    def find(self, name):
        variable = self.variables.get(name)
        if variable is None:
            raise InputError(f"{self.path}: {name} is not in the dump")
        return variable

    def bit_of(self, path):
        # A one-bit register stands under its own name; a vector bit carries its index last.
        variable = self.variables.get(path)
        if variable is not None and variable["width"] == 1:
            return variable["id"], 0
        match = re.match(r"^(.*)\[(\d+)\]$", path)
        if match:
            variable = self.variables.get(match.group(1))
            if variable is not None:
                bit = int(match.group(2))
                low, high = sorted((variable["msb"], variable["lsb"]))
                if low <= bit <= high:
                    return variable["id"], abs(bit - variable["lsb"])
        raise InputError(f"{self.path}: register {path} is not in the dump")


def parse_value(text, width):
    # Value and unknown mask, extended to the width as the VCD format says.
    if not text or len(text) > width or text.strip("01xXzZ"):
        raise ValueError(text)
    if len(text) < width:
        fill = text[0] if text[0] in "xXzZ" else "0"
        text = fill * (width - len(text)) + text
    if text.isdigit():
        return int(text, 2), 0
    lowered = text.lower()
    value = int(lowered.replace("x", "0").replace("z", "0"), 2)
    unknown = int("".join("1" if bit in "xz" else "0" for bit in lowered), 2)
    return value, unknown


def simulate_counts(dump, registers, gates, watched, end):
    # One pass through the dump. At each rising edge of clk after the reset
    # release: changes of register bits, clock gate pulses and the values
    # of watched signals just before the edge.
    clock = dump.find(CLOCK)["id"]
    bus_clock = dump.find(BUS_CLOCK)["id"]
    reset = dump.find(RESET)["id"]
    widths = {variable["id"]: variable["width"] for variable in dump.variables.values()}

    register_bits = defaultdict(list)
    for index, (code, position) in enumerate(registers):
        register_bits[code].append((position, index))
    pulse_ids = {gate["gclk"] for gate in gates}
    tracked = set(register_bits) | pulse_ids | set(watched) | {clock, bus_clock, reset}

    values = {code: (0, (1 << widths[code]) - 1) for code in tracked}
    changes = np.zeros(len(registers), dtype=np.int64)
    pulses = defaultdict(int)
    samples = {code: ([], []) for code in watched}
    bus_edges = []
    stray = []
    state = dict(window=False, start=None, time=None, cycles=0)

    def close(time, changed):
        if time is None:
            return
        if not state["window"]:
            if values[reset] == (1, 0) and changed.get(reset, (1, 0)) != (1, 0):
                state["window"] = True
                state["start"] = time
            return
        edge = clock in changed and changed[clock] == (0, 0) and values[clock] == (1, 0)
        if edge:
            state["cycles"] += 1
            bus_edges.append(bus_clock in changed and changed[bus_clock] == (0, 0)
                             and values[bus_clock] == (1, 0))
            for code, lists in samples.items():
                before = changed.get(code, values[code])
                lists[0].append(before[0])
                lists[1].append(before[1])
        for code, old in changed.items():
            new = values[code]
            if code in register_bits:
                difference = (old[0] ^ new[0]) | (old[1] ^ new[1])
                if not difference:
                    continue
                if not edge:
                    stray.append((time, code))
                    continue
                for position, index in register_bits[code]:
                    if difference >> position & 1:
                        changes[index] += 1
            if code in pulse_ids and old == (0, 0) and new == (1, 0):
                if edge:
                    pulses[code] += 1
                else:
                    stray.append((time, code))

    changed = {}
    time = None
    handle = dump.handle
    for line in handle:
        dump.line_number += 1
        head = line[:1]
        if not head.strip():
            continue
        if head == "#":
            close(time, changed)
            changed = {}
            try:
                time = int(line[1:])
            except ValueError:
                raise InputError(f"{dump.path}:{dump.line_number}: unparsed time {line.strip()}")
            state["time"] = time
            continue
        if head in "01xzXZ":
            code = line[1:].strip()
            if code in tracked:
                new = (1, 0) if head == "1" else (0, 0) if head == "0" else (0, 1)
                if code not in changed:
                    changed[code] = values[code]
                values[code] = new
        elif head in "bB":
            parts = line[1:].split()
            if len(parts) != 2:
                raise InputError(f"{dump.path}:{dump.line_number}: unparsed vector change")
            if parts[1] in tracked:
                try:
                    new = parse_value(parts[0], widths[parts[1]])
                except ValueError:
                    raise InputError(f"{dump.path}:{dump.line_number}: unparsed value {parts[0][:40]}")
                if parts[1] not in changed:
                    changed[parts[1]] = values[parts[1]]
                values[parts[1]] = new
        elif head in "rRsS$":
            continue
        else:
            raise InputError(f"{dump.path}:{dump.line_number}: unparsed line {line.strip()[:40]}")
    close(time, changed)
    handle.close()

    if state["time"] != end:
        raise InputError(f"{dump.path}: the dump ends at {state['time']} ps, the run at {end} ps")
    if state["start"] is None:
        raise InputError(f"{dump.path}: {RESET} is never released")
    if state["cycles"] == 0:
        raise InputError(f"{dump.path}: no clock edge after the reset release")
    if stray:
        names = {variable["id"]: name for name, variable in dump.variables.items()}
        first_time, first_id = stray[0]
        raise InputError(f"{dump.path}: {len(stray)} register or clock gate changes away from a clk edge, "
                         f"first {names.get(first_id, first_id)} at {first_time}")
    # Signals wider than 64 bits keep Python integers, for their slices.
    arrays = {}
    for code, (value, unknown) in samples.items():
        kind = np.uint64 if widths[code] <= 64 else object
        arrays[code] = (np.array(value, dtype=kind), np.array(unknown, dtype=kind))
    return dict(start=state["start"], end=state["time"], cycles=state["cycles"],
                bus_edges=np.array(bus_edges, dtype=bool), changes=changes, pulses=pulses, samples=arrays)


# NAMES
def unit_of(name, level):
    first = name.split(".")[0]
    if "." not in name:
        return f"({level})"
    return first


def group_of(name):
    register = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", register)


# TABLES
def table(headers, rows, align=None):
    align = align or ["<"] + [">"] * (len(headers) - 1)
    text_rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(headers[column])), *(len(row[column]) for row in text_rows)) if text_rows
              else len(str(headers[column])) for column in range(len(headers))]
    lines = ["  ".join(f"{header:{side}{width}}" for header, side, width in zip(headers, align, widths)).rstrip()]
    lines.append("  ".join("-" * width for width in widths))
    for row in text_rows:
        lines.append("  ".join(f"{cell:{side}{width}}" for cell, side, width in zip(row, align, widths)).rstrip())
    return "\n".join(lines)


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--end-ps", type=int, required=True, help="time at which the run ended")
    parser.add_argument("--partition", required=True, help="synthesized netlist of imc_chan")
    parser.add_argument("--top", required=True, help="synthesized netlist of imc_top")
    parser.add_argument("--period-ns", type=float, default=6.667)
    parser.add_argument("--lanes", type=int, choices=(1, 2), required=True,
                        help="MAC lanes of the partition, which its SRAMs must show")
    parser.add_argument("--groups", type=int, default=24)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        report = build_report(arguments)
    except InputError as error:
        print(f"power_activity: error: {error}", file=sys.stderr)
        return 1
    with open(arguments.out, "w") as handle:
        handle.write(report)
    print(f"power_activity: wrote {arguments.out}")
    return 0


def build_report(arguments):
    flops = []
    gates = []
    for level, path in (("imc_chan", arguments.partition), ("imc_top", arguments.top)):
        level_flops, level_gates, srams = read_netlist(level, path)
        if level == "imc_chan":
            check_lanes(path, srams, arguments.lanes)
        flops += level_flops
        gates += level_gates

    dump = Dump(arguments.vcd)

    # Every register bit and clock gate of both netlists must be in the dump.
    registers = [dump.bit_of(SCOPES[flop["level"]] + "." + flop["name"]) for flop in flops]
    for gate in gates:
        scope = SCOPES[gate["level"]] + "." + gate["name"]
        gate["en"] = dump.find(scope + ".en")["id"]
        gate["te"] = dump.find(scope + ".te")["id"]
        gate["gclk"] = dump.find(scope + ".gclk")["id"]

    arithmetic = arithmetic_units(arguments.lanes)
    ports = memory_ports(arguments.lanes)
    names = set()
    for entry in arithmetic:
        names.update(SLICE.sub("", name) for name in entry["operands"])
    for port in ports:
        for pin in ("MEN", "WEN", "REN"):
            names.add(f"{port['memory']}.u_sram.{port['port']}_{pin}")
        if port.get("requesters"):
            for pin in ("a_men", "a_wen", "a_ren", "b_men", "b_wen", "b_ren", "clear", "test_mode"):
                names.add(f"{port['memory']}.{pin}")
    # A dry run of the conditions collects the signals that they read.
    condition_names = set()

    def note(name, ahead=0):
        condition_names.add(name)
        return np.zeros(1, dtype=np.int64)

    for entry in arithmetic:
        for key in ("loads", "keeps"):
            if key in entry:
                entry[key](note)
    for port in ports:
        for key in ("landed", "used"):
            if key in port:
                port[key](note)
    names.update(condition_names)
    watched = {}
    for name in sorted(names):
        variable = dump.find(PARTITION + "." + name)
        if variable["width"] > 64 and name in condition_names:
            raise InputError(f"{name} is {variable['width']} bits wide, more than a condition may read")
        watched[name] = variable
    for gate in gates:
        watched.setdefault(("gate", gate["en"]), dict(id=gate["en"], width=1))
        watched.setdefault(("gate", gate["te"]), dict(id=gate["te"], width=1))

    counts = simulate_counts(dump, registers, gates, {variable["id"] for variable in watched.values()},
                             arguments.end_ps)
    cycles = counts["cycles"]
    bus_edges = counts["bus_edges"]
    bus_cycles = int(bus_edges.sum())
    samples = counts["samples"]

    def value(name):
        return samples[watched[name]["id"]][0]

    # An operand is a whole signal of at most 64 bits or a slice [msb:lsb] of one.
    def operand(name):
        match = SLICE.search(name)
        base = SLICE.sub("", name)
        data, unknown = samples[watched[base]["id"]]
        if not match:
            if watched[base]["width"] > 64:
                raise InputError(f"{name} is {watched[base]['width']} bits wide, more than an operand may be")
            return data, unknown, watched[base]["width"]
        msb, lsb = int(match.group(1)), int(match.group(2))
        if not lsb <= msb < watched[base]["width"] or msb - lsb >= 64:
            raise InputError(f"{name}: the slice does not fit {base} ({watched[base]['width']} bits)")
        mask = (1 << (msb - lsb + 1)) - 1
        part = [np.array([(int(item) >> lsb) & mask for item in array], dtype=np.uint64) for array in (data, unknown)]
        return part[0], part[1], msb - lsb + 1

    def signal(name, ahead=0):
        data = value(name).astype(np.int64)
        if ahead:
            data = np.concatenate([data[ahead:], np.zeros(ahead, dtype=np.int64)])
        if watched[name]["width"] == 1:
            return data.astype(bool)
        return data

    lines = []
    out = lines.append

    out("Power activity of the workload in RTL simulation")
    out("")
    out(f"Testbench run +test=workload +period_ns={arguments.period_ns:g}, window from the release of rst_n "
        f"({counts['start'] / 1000:.3f} ns) to the end of the run ({counts['end'] / 1000:.3f} ns): "
        f"{cycles} clk cycles, {bus_cycles} bus_clk cycles. The partition has {arguments.lanes} MAC "
        f"lane{'s' if arguments.lanes > 1 else ''}, and its figures are those of u_chan0; the "
        "other three partitions run the same schedule. Registers and clock gates are those of the "
        "synthesized netlists, matched by name to the RTL. Rates are per clk cycle.")
    out("")
    for level in ("imc_chan", "imc_top"):
        out(f"{level}: {sum(flop['level'] == level for flop in flops)} registers and "
            f"{sum(gate['level'] == level for gate in gates)} clock gates of the netlist, all found in the dump.")
    out("")

    # CLOCK GATES
    gate_flops = defaultdict(int)
    gate_groups = defaultdict(set)
    for flop in flops:
        if flop["gate"]:
            key = (flop["level"], flop["gate"])
            gate_flops[key] += 1
            gate_groups[key].add(group_of(flop["name"]).split(".")[-1])
    rows = []
    gate_rows = []
    for gate in sorted(gates, key=lambda item: (item["level"] != "imc_chan", item["name"])):
        key = (gate["level"], gate["name"])
        enable = samples[gate["en"]]
        test = samples[gate["te"]]
        high = (enable[0] == 1) & (enable[1] == 0) & (test[0] == 0) & (test[1] == 0)
        clock = CLOCK_PORTS[gate["clock"]]
        edges = bus_edges if gate["clock"] == "bus_clk" else np.ones(cycles, dtype=bool)
        enabled = int((high & edges).sum())
        pulses = counts["pulses"].get(gate["gclk"], 0)
        if enabled != pulses:
            raise InputError(f"clock gate {gate['name']}: enable high at {enabled} edges, {pulses} clock pulses")
        duty = enabled / int(edges.sum())
        gate["pulses"] = pulses
        gate["duty"] = duty
        gate_rows.append((gate["level"], gate["name"], clock, gate_flops[key], pulses, duty,
                          gate_flops[key] * pulses / cycles, ", ".join(sorted(gate_groups[key]))))
    out("CLOCK GATES")
    out("")
    out("Enable duty is the share of the gate's clock edges with en high and scan_en (te) low, and equals "
        "its pulses over those edges. Flop edges are flops times pulses per clk cycle.")
    out("")
    for level in ("imc_chan", "imc_top"):
        rows = [(name, clock, count, pulses, f"{100 * duty:.2f}", f"{edges:.2f}", registers_text)
                for row_level, name, clock, count, pulses, duty, edges, registers_text in gate_rows
                if row_level == level]
        total_flops = sum(row[2] for row in rows)
        total_edges = sum(float(row[5]) for row in rows)
        rows.append(("total", "", total_flops, "", "", f"{total_edges:.2f}", ""))
        out(f"{level} ({'u_chan0' if level == 'imc_chan' else 'own logic'}), {len(rows) - 1} gates")
        out("")
        out(table(["gate", "clock", "flops", "pulses", "duty %", "flop edges", "registers"], rows,
                  ["<", "<", ">", ">", ">", ">", "<"]))
        out("")

    # REGISTER EDGES
    for flop, change in zip(flops, counts["changes"]):
        if flop["gate"]:
            gate = next(item for item in gates if item["name"] == flop["gate"] and item["level"] == flop["level"])
            ticks = gate["pulses"]
        else:
            ticks = bus_cycles if flop["domain"] == "bus_clk" else cycles
        if change > ticks:
            raise InputError(f"register {flop['name']}: {change} changes in {ticks} clock edges")
        flop["ticks"] = ticks
        flop["changes"] = int(change)

    out("REGISTER CLOCK EDGES BY UNIT")
    out("")
    out("Clock edges per cycle are flops times the edges their clock gives per clk cycle (a bus_clk "
        "register gives at most 0.5). An unchanged load is an edge at which D equals Q, seen in RTL as "
        "an edge that leaves the register as it was.")
    out("")
    for level in ("imc_chan", "imc_top"):
        units = defaultdict(lambda: dict(free=[0, 0, 0], gated=[0, 0, 0]))
        for flop in flops:
            if flop["level"] != level:
                continue
            kind = "gated" if flop["gate"] else "free"
            entry = units[unit_of(flop["name"], level)][kind]
            entry[0] += 1
            entry[1] += flop["ticks"]
            entry[2] += flop["ticks"] - flop["changes"]
        rows = []
        totals = dict(free=[0, 0, 0], gated=[0, 0, 0])
        for unit in sorted(units):
            entry = units[unit]
            for kind in totals:
                for position in range(3):
                    totals[kind][position] += entry[kind][position]
            rows.append(unit_row(unit, entry, cycles))
        rows.append(unit_row("total", totals, cycles))
        out(f"{level} ({'u_chan0' if level == 'imc_chan' else 'own logic'})")
        out("")
        out(table(["unit", "flops free", "flops gated", "edges free", "edges gated", "edges all",
                   "unchanged free %", "unchanged gated %", "unchanged all %", "unchanged/cycle"], rows))
        out("")

    groups = defaultdict(lambda: dict(flops=0, free=0, ticks=0, unchanged=0, changes=0))
    for flop in flops:
        key = (flop["level"], group_of(flop["name"]))
        group = groups[key]
        group["flops"] += 1
        group["free"] += flop["gate"] is None
        group["ticks"] += flop["ticks"]
        group["unchanged"] += flop["ticks"] - flop["changes"]
        group["changes"] += flop["changes"]
    for level, count in (("imc_chan", arguments.groups), ("imc_top", arguments.groups // 2)):
        level_groups = [(name, group) for (group_level, name), group in groups.items() if group_level == level]
        ranked = sorted(level_groups, key=lambda item: -item[1]["unchanged"])[:count]
        rows = []
        for name, group in ranked:
            kind = "free" if group["free"] == group["flops"] else "gated" if group["free"] == 0 else "mixed"
            rows.append((name, group["flops"], kind, f"{group['ticks'] / cycles:.2f}",
                         f"{group['unchanged'] / cycles:.2f}", percent(group["unchanged"], group["ticks"]),
                         f"{group['changes'] / cycles:.3f}"))
        out(f"{level}: register groups with most unchanged loads ({len(ranked)} of {len(level_groups)}, "
            "generate indices folded to [*])")
        out("")
        out(table(["register group", "flops", "clock", "edges/cycle", "unchanged/cycle", "unchanged %",
                   "Q toggles/cycle"], rows, ["<", ">", "<", ">", ">", ">", ">"]))
        out("")

    # SHARED ARITHMETIC
    out("SHARED MULTIPLIERS AND ADDERS (u_chan0)")
    out("")
    out("Operand toggles are bit changes of the operands from one cycle to the next, summed over the "
        "operands. A toggle counts against the cycle in which the new value stands at the operand. "
        "'No load' is the share of toggles in cycles in which the result register does not take the "
        "result; 'discarded' is the share in cycles in which it takes a result that is dropped later.")
    out("")
    rows = []
    notes = []
    for number, entry in enumerate(arithmetic, 1):
        toggles = np.zeros(cycles, dtype=np.int64)
        bits = 0
        for name in entry["operands"]:
            data, unknown, width = operand(name)
            flips = (data[1:] ^ data[:-1]) | (unknown[1:] ^ unknown[:-1])
            toggles[1:] += np.bitwise_count(flips).astype(np.int64)
            bits += width
        if "loads" in entry:
            loads = np.asarray(entry["loads"](signal), dtype=bool)
        else:
            loads = np.ones(cycles, dtype=bool)
        total = int(toggles.sum())
        idle = int(toggles[~loads].sum())
        discarded = "-"
        if "keeps" in entry:
            keeps = np.asarray(entry["keeps"](signal), dtype=bool)
            discarded = percent(int(toggles[loads & ~keeps].sum()), total)
        rows.append((number, entry["name"], bits, f"{total / cycles:.2f}", percent(int(loads.sum()), cycles),
                     percent(idle, total), discarded))
        text = f"{number}. {entry['unit']}: {', '.join(name.split('.', 1)[1] for name in entry['operands'])}; " \
               f"load: {entry['load_text']}"
        if "keeps" in entry:
            text += f"; discarded: {entry['discard_text']}"
        notes.append(text)
    out(table(["", "multiplier or adder", "operand bits", "toggles/cycle", "loads % cycles", "no load %", "discarded %"], rows,
              [">", "<", ">", ">", ">", ">", ">"]))
    out("")
    out("Operands and definitions:")
    out("")
    for text in notes:
        out(text)
    out("")

    # SRAM PORTS
    out("SRAM PORTS (u_chan0)")
    out("")
    out("Enabled cycles are cycles with MEN high at the macro pins. A real access is a write, or a read "
        "whose data lands in its register at the end of the next cycle and is used as stated. Clear "
        "writes count as writes. A single-port macro has one row for its one port, which its two "
        "requesters share.")
    out("")
    rows = []
    notes = []
    split_rows = []
    for port in ports:
        prefix = f"{port['memory']}.u_sram.{port['port']}_"
        enable = signal(prefix + "MEN")
        write = enable & signal(prefix + "WEN")
        read = enable & signal(prefix + "REN") & ~signal(prefix + "WEN")
        idle = enable & ~write & ~read
        landed = read & port["landed"](signal) if "landed" in port else np.zeros(cycles, dtype=bool)
        used = landed & port["used"](signal) if "used" in port else landed
        real = int(write.sum() + used.sum())
        rows.append((port_label(port), int(enable.sum()), percent(int(enable.sum()), cycles),
                     int(write.sum()), int(read.sum()), int(landed.sum()), int(used.sum()), int(idle.sum()),
                     percent(int(enable.sum()) - real, int(enable.sum()))))
        text = f"{port_label(port)}: {port['user']}"
        if "landed" in port:
            text += f"; a read is used when {port['use_text']}"
        notes.append(text)
        if port.get("requesters"):
            # The wrapper's select, rebuilt from its inputs, must give the
            # macro's pins in every cycle.
            wrapper = port["memory"] + "."
            clear = signal(wrapper + "clear")
            a_men, b_men = signal(wrapper + "a_men"), signal(wrapper + "b_men")
            a_write = a_men & signal(wrapper + "a_wen")
            a_read = a_men & signal(wrapper + "a_ren") & ~signal(wrapper + "a_wen")
            b_write = b_men & signal(wrapper + "b_wen")
            b_read = b_men & signal(wrapper + "b_ren") & ~signal(wrapper + "b_wen")
            live = ~signal(wrapper + "test_mode")
            expected_enable = (clear | a_men | b_men) & live
            expected_write = expected_enable & (clear | np.where(b_men, b_write, a_write))
            expected_read = expected_enable & ~clear & np.where(b_men, b_read, a_read)
            for what, seen, expected in (("MEN", enable, expected_enable), ("writes", write, expected_write),
                                         ("reads", read, expected_read)):
                if not np.array_equal(seen, expected):
                    first = int(np.flatnonzero(seen != expected)[0])
                    raise InputError(f"{port['memory']}: the macro's {what} differ from its requesters' in "
                                     f"{int((seen != expected).sum())} cycles, first cycle {first}")
            split_rows.append((port["memory"], int((a_write & ~b_men & ~clear).sum()),
                               int((a_read & ~b_men & ~clear).sum()), int((b_write & ~clear).sum()),
                               int((b_read & ~clear).sum()), int(clear.sum()), int((a_men & b_men).sum())))
    out(table(["port", "enabled", "enabled %", "writes", "reads", "landed", "used", "no access",
               "enabled without real access %"], rows))
    out("")
    for text in notes:
        out(text)
    out("")
    out("Single-port macros by requester: the accesses that each requester and the clear put on the "
        "macro's port (the rows above are their sums), and the cycles in which both requesters ask, "
        "where B wins and A's access is lost.")
    out("")
    out(table(["memory", "A writes", "A reads", "B writes", "B reads", "clear writes", "A and B together"],
              split_rows))
    out("")
    return "\n".join(lines)


def unit_row(unit, entry, cycles):
    free, gated = entry["free"], entry["gated"]
    edges = free[1] + gated[1]
    unchanged = free[2] + gated[2]
    return (unit, free[0], gated[0], f"{free[1] / cycles:.1f}", f"{gated[1] / cycles:.1f}", f"{edges / cycles:.1f}",
            percent(free[2], free[1]), percent(gated[2], gated[1]), percent(unchanged, edges),
            f"{unchanged / cycles:.1f}")


if __name__ == "__main__":
    sys.exit(main())
