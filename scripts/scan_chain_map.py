#!/usr/bin/env python3
"""Scan chain order of the routed top with its lane netlist, and where the status counters sit on it."""

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "endmodule", "module"}

# Cells the chain passes through, input pin to output pin, with their inversion
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")

LANE_COUNTER = re.compile(r"^u_status\.counter\[(\d)\]\[(\d+)\]\$")
TOP_COUNTER = re.compile(r"^(u_seg_in\.drops|u_sel_decode\.errors)\[(\d+)\]\$")


def name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.instances = {}
        self.loads = {}
        self.drivers = {}


def parse(path):
    text = open(path).read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("//") and not t.startswith("/*")]
    modules = {}
    position = 0

    def net_list(start):
        # A connection: one net, a bit select or a concatenation, MSB first
        i = start
        if tokens[i] == "{":
            nets = []
            i += 1
            while tokens[i] != "}":
                if tokens[i] == ",":
                    i += 1
                    continue
                item, i = net_list(i)
                nets.extend(item)
            return nets, i + 1
        net = name(tokens[i])
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            net += "[" + tokens[i + 1] + "]"
            i += 3
        return [net], i

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(name(tokens[position + 1]))
        modules[module.name] = module
        while tokens[position] != ";":
            position += 1
        position += 1
        while tokens[position] != "endmodule":
            if tokens[position] in KEYWORDS:
                while tokens[position] != ";":
                    position += 1
                position += 1
                continue
            cell = tokens[position]
            instance = name(tokens[position + 1])
            position += 2
            if tokens[position] != "(":
                sys.exit(f"scan_chain_map: {path}: cannot read the instance {instance} of {cell}")
            position += 1
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                if tokens[position] != ".":
                    sys.exit(f"scan_chain_map: {path}: {instance} has a connection by order")
                pin = name(tokens[position + 1])
                position += 3
                if tokens[position] == ")":
                    nets = []
                else:
                    nets, position = net_list(position)
                position += 1
                pins[pin] = nets
            position += 2
            module.instances[instance] = (cell, pins)
            for pin, nets in pins.items():
                width = len(nets)
                for index, net in enumerate(nets):
                    bit_pin = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    module.loads.setdefault(net, []).append((instance, bit_pin))
        position += 1
    return modules


class Tracer:
    """Follows one module's chain from a start net to the next scan input, scan-out net or lane pin."""

    def __init__(self, module, lane_cell=None):
        self.module = module
        self.lane_cell = lane_cell

    def next_targets(self, net):
        targets = []
        seen = set()
        pending = [(net, 0)]
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                targets.append(("out", current, parity))
            for instance, pin in self.module.loads.get(current, []):
                cell, pins = self.module.instances[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    targets.append(("flop", instance, parity))
                elif cell == self.lane_cell and pin.startswith("scan_in["):
                    targets.append(("lane", (instance, pin), parity))
                elif PASS_CELLS.match(cell) and pin == "A":
                    inverting = 1 if cell.startswith(("INV", "CKINV")) else 0
                    pending.append((pins["Y"][0], parity ^ inverting))
        return targets

    def follow(self, start, where):
        """Returns the chain from start as items (kind, name, parity from start), ending on the scan-out net."""
        items = []
        net = start
        parity = 0
        while True:
            targets = self.next_targets(net)
            if len(targets) != 1:
                sys.exit(f"scan_chain_map: {where}: {len(targets)} chain continuations after net {net} "
                         f"({[t[:2] for t in targets]})")
            kind, target, step = targets[0]
            parity ^= step
            if kind == "out":
                return items, target, parity
            if kind == "flop":
                items.append(("flop", target, parity))
                net = self.module.instances[target][1]["QN"][0]
                parity ^= 1
            else:
                instance, pin = target
                items.append(("lane", target, parity))
                net = self.lane_out(instance, pin)
                parity ^= self.lane_parity[pin]
            if len(items) > 100000:
                sys.exit(f"scan_chain_map: {where}: chain does not end")

    def lane_out(self, instance, pin):
        cell, pins = self.module.instances[instance]
        index = int(pin[pin.index("[") + 1:-1])
        nets = pins["scan_out"]
        return nets[len(nets) - 1 - index]


def clock_port(module, instance):
    """The clock port that reaches a top flop, through buffers, inverters and clock gates."""
    if not module.drivers:
        for other, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if pin in ("Y", "GCLK"):
                    module.drivers[nets[0]] = (other, cell, pins)
    drivers = module.drivers
    net = module.instances[instance][1]["CLK"][0]
    for _ in range(200):
        if net in ("clk", "pclk"):
            return net
        if net not in drivers:
            return None
        other, cell, pins = drivers[net]
        net = pins["CLK"][0] if "CLK" in pins else pins["A"][0]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="routed top netlist")
    parser.add_argument("--lane", required=True, help="routed lane netlist")
    parser.add_argument("--lane-chains", type=int, default=4)
    parser.add_argument("--top-chains", type=int, default=16)
    parser.add_argument("--lane-counters", type=int, required=True, help="6, or 7 with MERGES")
    parser.add_argument("--chain-report", help="the top's chain lengths from placement, to compare")
    parser.add_argument("--map", required=True, help="chain map for the loader")
    parser.add_argument("--watch", required=True, help="module that notes when each counter reaches all ones")
    args = parser.parse_args()

    lane = parse(args.lane)["sge_lane"]
    top = parse(args.top)["sge_top"]
    lanes = sum(1 for cell, _ in top.instances.values() if cell == "sge_lane")

    # lane chains, scan_in[k] to scan_out[k]
    lane_chains = {}
    lane_parity = {}
    for k in range(args.lane_chains):
        items, end, parity = Tracer(lane).follow(f"scan_in[{k}]", f"lane chain {k}")
        if end != f"scan_out[{k}]":
            sys.exit(f"scan_chain_map: lane chain {k} ends on {end}")
        lane_chains[f"scan_in[{k}]"] = items
        lane_parity[f"scan_in[{k}]"] = parity

    # top chains, with the lane chains spliced in
    tracer = Tracer(top, lane_cell="sge_lane")
    tracer.lane_parity = lane_parity
    counters = {}
    chain_lines = []
    lengths = []
    for c in range(args.top_chains):
        items, end, out_parity = tracer.follow(f"scan_in[{c}]", f"top chain {c}")
        if end != f"scan_out[{c}]":
            sys.exit(f"scan_chain_map: top chain {c} ends on {end}")
        position = 0
        clocks = set()
        for kind, target, parity in items:
            if kind == "flop":
                clocks.add(clock_port(top, target))
                match = TOP_COUNTER.match(target)
                if match:
                    counter = "drops" if match.group(1) == "u_seg_in.drops" else "sel_errors"
                    counters[(counter, int(match.group(2)))] = (c, position, parity, f"\\{target} ")
                position += 1
            else:
                instance, pin = target
                lane_index = int(re.match(r"g_lane\[(\d+)\]\.u_lane", instance).group(1))
                clocks.add("clk")
                for _, flop, lane_flop_parity in lane_chains[pin]:
                    match = LANE_COUNTER.match(flop)
                    if match and int(match.group(1)) < args.lane_counters:
                        key = (f"lane{lane_index}.{match.group(1)}", int(match.group(2)))
                        counters[key] = (c, position, parity ^ lane_flop_parity, f"\\{instance} .\\{flop} ")
                    position += 1
        if len(clocks) != 1 or None in clocks:
            sys.exit(f"scan_chain_map: top chain {c} has flops on clocks {sorted(map(str, clocks))}")
        lengths.append(position)
        chain_lines.append(f"chain {c} {position} {out_parity} {1 if clocks == {'pclk'} else 0}")

    # the placement's record of the lengths
    if args.chain_report:
        for line in open(args.chain_report):
            fields = line.split()
            if fields[:1] == ["chain"] and int(fields[3]) != lengths[int(fields[1])]:
                sys.exit(f"scan_chain_map: chain {fields[1]} has {lengths[int(fields[1])]} flops in the netlist "
                         f"and {fields[3]} in {args.chain_report}")

    # every counter bit exactly once
    names = [f"lane{lane_index}.{k}" for lane_index in range(lanes) for k in range(args.lane_counters)]
    names += ["drops", "sel_errors"]
    missing = [f"{counter}[{bit}]" for counter in names for bit in range(32) if (counter, bit) not in counters]
    if missing:
        sys.exit(f"scan_chain_map: {len(missing)} counter bits are on no chain, first {missing[:4]}")

    def counter_id(counter):
        if counter == "drops":
            return 8 * lanes
        if counter == "sel_errors":
            return 8 * lanes + 1
        lane_index, k = counter[4:].split(".")
        return 8 * int(lane_index) + int(k)

    generated = f"Generated by scripts/scan_chain_map.py from {args.top} and {args.lane}, do not edit."
    with open(args.map, "w") as handle:
        handle.write(f"// {generated}\n")
        handle.write("// chain INDEX LENGTH OUT_PARITY PCLK, then bit ID BIT CHAIN POSITION PARITY\n")
        for line in chain_lines:
            handle.write(line + "\n")
        for (counter, bit), (c, position, parity, _) in sorted(counters.items(),
                                                              key=lambda item: (counter_id(item[0][0]), item[0][1])):
            handle.write(f"bit {counter_id(counter)} {bit} {c} {position} {parity}\n")

    # QN of every counter bit, by hierarchy, for the step to all ones
    with open(args.watch, "w") as handle:
        handle.write(f"// {generated}\n")
        handle.write("module saturate_counter_watch;\n\n")
        handle.write("  function automatic logic [31:0] counter_value(int id);\n    case (id)\n")
        for counter in names:
            bits = ", ".join(f"sge_tb.dut.{counters[(counter, bit)][3]}.QN" for bit in range(31, -1, -1))
            handle.write(f"      {counter_id(counter)}: return ~{{{bits}}};\n")
        handle.write("      default: return 'x;\n    endcase\n  endfunction\n\n")
        handle.write("  always @(posedge sge_tb.clk)\n")
        handle.write("    for (int id = 0; id < sge_tb.SATURATE_COUNTERS; id++)\n")
        handle.write("      if (sge_tb.saturate_step_time[id] == 0 && counter_value(id) === 32'hFFFF_FFFF)\n")
        handle.write("        sge_tb.saturate_step_time[id] = $realtime;\n\n")
        handle.write("endmodule\n\nbind sge_tb saturate_counter_watch u_counter_watch ();\n")

    print(f"scan_chain_map: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, "
          f"{len(counters)} counter bits, written {args.map} and {args.watch}")


if __name__ == "__main__":
    main()
