#!/usr/bin/env python3
"""Scan shift simulation of a placed or finished netlist: testbench, trace check and planted faults."""

import argparse
import random
import re
import sys

MACRO_OUTPUTS = {
    "fakeram_256x128": ("rd_out", 128),
    "fakeram_256x64": ("rd_out", 64),
    "fakeregfile_128x64": ("rdata_out", 64),
}
PARTITIONS = ("zrwa_bank", "zrwa_merge")
CLOCKS = ("core_clk", "axi_clk")
RESETS = ("core_rst_n", "axi_rst_n")
CELL_STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(),{}\s]+)?\s*\)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Netlist reading

def modules(path):
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    if not found:
        fail(f"no module in {path}")
    return found


def ports(body):
    result = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        result.append((direction, name, width))
    return result


def statements(body):
    for statement in body.split(";"):
        match = CELL_STATEMENT.match(statement)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign"):
            yield match.group(1), match.group(2).rstrip(), match.group(3)


def escaped(name):
    return name + " " if name.startswith("\\") else name


# Chain lengths printed by the stitch step

def stitch_log(path):
    try:
        lines = open(path).read().splitlines()
    except OSError:
        fail(f"no stitch log {path}")
    lengths = {}
    passes = {}
    for line in lines:
        if not line.startswith("scan chain "):
            continue
        own = re.fullmatch(r"scan chain (\S+): scan_out\[(\d+)\], (\d+) flip-flops", line)
        through = re.fullmatch(r"scan chain (\d+): (\w+) chain (\d+)", line)
        if own:
            index = int(own.group(2))
            if index in lengths or index in passes:
                fail(f"{path}: chain {index} printed twice")
            lengths[index] = int(own.group(3))
        elif through:
            index = int(through.group(1))
            if index in lengths or index in passes:
                fail(f"{path}: chain {index} printed twice")
            passes[index] = (through.group(2), int(through.group(3)))
        else:
            fail(f"{path}: unparsed line: {line}")
    if not lengths and not passes:
        fail(f"{path}: no scan chain lines")
    return lengths, passes


def expected_chains(args, top_body, width):
    lengths, passes = stitch_log(args.log)
    instances = {name: cell for cell, name, _ in statements(top_body) if cell in PARTITIONS}
    partition_logs = dict(item.split("=", 1) for item in args.partition_log)
    expected = {}
    for index in range(width):
        if index in lengths:
            expected[index] = (lengths[index], "own")
        elif index in passes:
            instance, chain = passes[index]
            if instance not in instances:
                fail(f"chain {index}: {instance} is not a partition of the netlist")
            module = instances[instance]
            if module not in partition_logs:
                fail(f"chain {index}: no stitch log given for {module}")
            inner, _ = stitch_log(partition_logs[module])
            if chain not in inner:
                fail(f"chain {index}: {partition_logs[module]} has no chain {chain}")
            expected[index] = (inner[chain], f"{instance} chain {chain}")
        else:
            fail(f"chain {index}: not in {args.log}")
    return expected


# Testbench

def bench(args):
    netlists = [modules(path) for path in args.netlist]
    top_body = netlists[0].get(args.top)
    if top_body is None:
        fail(f"{args.netlist[0]} has no module {args.top}")
    bodies = {}
    for found in netlists:
        bodies.update(found)
    port_list = ports(top_body)
    names = {name for _, name, _ in port_list}
    for required in ("scan_en", "test_mode", "scan_in", "scan_out", "core_clk"):
        if required not in names:
            fail(f"{args.top} has no port {required}")
    width = next(width for _, name, width in port_list if name == "scan_in")
    expected = expected_chains(args, top_body, width)
    longest = max(length for length, _ in expected.values())
    load = longest + args.margin
    unload = longest + args.margin

    # Macro outputs, held through the run
    values = random.Random(args.seed)
    forced = []
    for cell, name, _ in statements(top_body):
        if cell in MACRO_OUTPUTS:
            forced.append((escaped(name), *MACRO_OUTPUTS[cell]))
        elif cell in PARTITIONS:
            if cell not in bodies:
                fail(f"no netlist given for {cell}")
            for inner_cell, inner_name, _ in statements(bodies[cell]):
                if inner_cell in MACRO_OUTPUTS:
                    forced.append((f"{escaped(name)}.{escaped(inner_name)}", *MACRO_OUTPUTS[inner_cell]))

    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for direction, name, size in port_list:
        kind = "reg" if direction == "input" else "wire"
        vector = f"[{size - 1}:0] " if size > 1 else ""
        start = f" = {size}'d0" if direction == "input" else ""
        lines.append(f"  {kind} {vector}{name}{start};")
    connections = ",\n".join(f"    .{name}({name})" for _, name, _ in port_list)
    lines += [f"  {args.top} dut (", connections, "  );", ""]
    lines.append("  // Both clocks at the shift period, rising together")
    for clock in CLOCKS:
        if clock in names:
            lines.append(f"  always #5 {clock} = ~{clock};")
    lines += [
        "",
        "  integer trace;",
        "  integer cycle;",
        "  integer seed;",
        "  integer chain;",
        f"  integer run [0:{width - 1}];",
        f"  integer active [0:{width - 1}];",
        "  initial begin",
        f"    seed = {args.seed};",
        f"    for (chain = 0; chain < {width}; chain = chain + 1)",
        "      run[chain] = 0;",
    ]
    for index in range(width):
        lines.append(f"    active[{index}] = {expected[index][0] + args.margin};")
    lines += [
        f"    trace = $fopen(\"{args.trace}\", \"w\");",
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
    ]
    if forced:
        lines += [
            "",
            "    // The kit's RAM models drive X after every idle cycle. Their outputs",
            "    // are held at known values for the whole run, as the arrays hold their",
            "    // last read, so that the capture edge sees no X from them. This also",
            "    // keeps the logic behind them quiet during the shift, where it is not",
            "    // observed.",
        ]
        for path, pin, size in forced:
            lines.append(f"    force dut.{path}.{pin} = {size}'h{values.getrandbits(size):x};")
        lines.append("")
    for reset in RESETS:
        if reset in names:
            lines.append(f"    {reset} = 1'b1;")
    lines += [
        f"    for (cycle = 1; cycle <= {load + 1 + unload}; cycle = cycle + 1) begin",
        "      @(negedge core_clk);",
        f"      scan_en = cycle != {load + 1};",
        "",
        "      // Runs of random length keep the logic behind the chains quiet, and",
        "      // each chain's input is held once its length and a margin have been",
        "      // shifted. Either cuts the run time several times over.",
        f"      for (chain = 0; chain < {width}; chain = chain + 1) begin",
        f"        if (run[chain] == 0 && (cycle <= active[chain] || (cycle > {load + 1} &&",
        f"            cycle <= {load + 1} + active[chain]))) begin",
        "          scan_in[chain] = ~scan_in[chain];",
        f"          run[chain] = 1 + {{$random(seed)}} % {args.run};",
        "        end",
        "        if (run[chain] > 0)",
        "          run[chain] = run[chain] - 1;",
        "      end",
    ]
    lines += [
        "",
        "      #4;",
        "      $fdisplay(trace, \"%0d %b %b %b\", cycle, scan_en, scan_in, scan_out);",
        "      @(posedge core_clk);",
        "    end",
        "    $fdisplay(trace, \"done\");",
        "    $fclose(trace);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan bench {args.top}: {width} chains, longest {longest}, {load} load and {unload} unload cycles, "
          f"{len(forced)} macro outputs held")


# Trace check

def check(args):
    netlist = modules(args.netlist[0])
    top_body = netlist.get(args.top)
    if top_body is None:
        fail(f"{args.netlist[0]} has no module {args.top}")
    width = next((width for _, name, width in ports(top_body) if name == "scan_in"), None)
    if width is None:
        fail(f"{args.top} has no scan_in")
    expected = expected_chains(args, top_body, width)
    try:
        rows = open(args.trace).read().splitlines()
    except OSError:
        fail(f"no trace {args.trace}")
    if not rows or rows[-1] != "done":
        fail(f"{args.trace}: simulation did not finish")
    samples = []
    for row in rows[:-1]:
        fields = row.split()
        if len(fields) != 4 or len(fields[2]) != width or len(fields[3]) != width:
            fail(f"{args.trace}: unparsed line: {row}")
        samples.append(fields)
    capture = [index for index, fields in enumerate(samples) if fields[1] == "0"]
    if len(capture) != 1:
        fail(f"{args.trace}: {len(capture)} capture cycles, expected 1")
    load = capture[0]
    unload = len(samples) - load - 1
    flip = str.maketrans("01", "10")

    failures = 0
    print(f"{'chain':>5}  {'path':<16} {'log':>5} {'shift':>5}  {'inverts':<7} {'captured':>8} {'changed':>7} {'unknown':>7}  result")
    for index in range(width):
        length, path = expected[index]
        bit = width - 1 - index
        source = "".join(fields[2][bit] for fields in samples)
        sink = "".join(fields[3][bit] for fields in samples)
        source_load, sink_load = source[:load], sink[:load]
        problems = []

        # Shift delay and polarity over the load cycles
        measured, inverts = None, None
        for delay in range(0, load - args.margin // 2):
            window = sink_load[delay:]
            if window == source_load[:load - delay]:
                measured, inverts = delay, False
                break
            if window == source_load[:load - delay].translate(flip):
                measured, inverts = delay, True
                break
        if measured is None:
            problems.append("no shift delay matches the pattern")
        else:
            if measured != length:
                problems.append(f"shift length {measured}, stitch log {length}")
            if inverts != (measured % 2 == 1):
                problems.append("polarity does not match the length")

        # Capture, then unload with a fresh pattern behind it
        depth = measured if measured is not None else length
        captured = sink[load + 1:load + 1 + depth]
        unknown = sum(1 for value in captured if value not in "01")
        if len(captured) != depth:
            problems.append("trace too short for the unload")
        if unknown:
            problems.append(f"{unknown} captured bits unknown")
        changed = sum(1 for offset in range(depth - 1)
                      if captured[offset] != (source[load + 1 + offset - depth].translate(flip) if depth % 2 else
                                              source[load + 1 + offset - depth]))
        if depth >= 32 and changed == 0:
            problems.append("capture changed no bit")
        follow = sink[load + 1 + depth:]
        pattern = source[load + 1:load + 1 + len(follow)]
        if depth % 2:
            pattern = pattern.translate(flip)
        if follow != pattern or len(follow) < args.margin // 2:
            problems.append("unload pattern does not follow the captured bits")

        shown = "-" if measured is None else str(measured)
        polarity = "-" if inverts is None else ("yes" if inverts else "no")
        result = "PASS" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        print(f"{index:>5}  {path:<16} {length:>5} {shown:>5}  {polarity:<7} {len(captured):>8} {changed:>7} "
              f"{unknown:>7}  {result}")
    print(f"{args.top}: {width} chains, {load} load and {unload} unload cycles, {failures} failing")
    if failures:
        print(f"FAIL scan shift {args.top}")
        sys.exit(1)
    print(f"PASS scan shift {args.top}")


# Planted faults: one flip-flop taken out of a chain, one capture input left open

def plant(args):
    text = open(args.netlist[0]).read()
    flops = []
    for match in re.finditer(r"^\s*(SDF\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: (net or "").rstrip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match, pins))
    driver = {pins["QN"]: (match, pins) for match, pins in flops if pins.get("QN")}
    link = None
    for match, pins in flops[len(flops) // 3:]:
        upstream = driver.get(pins.get("SI"))
        if upstream and upstream[0] is not match:
            link = (match, pins, upstream)
            break
    if link is None:
        fail("no flip-flop fed straight from another one's QN")
    match, pins, (skipped, skipped_pins) = link

    # The open input goes on a flip-flop whose clock no gate stops in the
    # capture cycle, traced back through clock buffers to the port
    clock_driver = {}
    for cell, _, body in statements(text):
        cell_pins = {pin: (net or "").rstrip() for pin, net in PIN.findall(body)}
        for output in ("Y", "GCLK"):
            if cell_pins.get(output):
                clock_driver[cell_pins[output]] = (cell, cell_pins)

    def free_running(net):
        for _ in range(64):
            if net not in clock_driver:
                return True
            cell, cell_pins = clock_driver[net]
            if not re.match(r"(BUF|INV|CKINV|HB)", cell) or "A" not in cell_pins:
                return False
            net = cell_pins["A"]
        return False

    opened = next((other for other, other_pins in flops[2 * len(flops) // 3:]
                   if other is not match and other is not skipped and other_pins.get("D")
                   and free_running(other_pins.get("CLK"))), None)
    if opened is None:
        fail("no flip-flop on a free-running clock to open")

    edits = {
        match.start(): (match.end(), re.sub(r"\.SI\((\\\S+\s|[^()]*)\)", lambda _: f".SI({escaped(skipped_pins['SI'])})",
                                            match.group(0), count=1)),
        opened.start(): (opened.end(), re.sub(r"\.D\((\\\S+\s|[^()]*)\)", ".D()", opened.group(0), count=1)),
    }
    result = []
    position = 0
    for start in sorted(edits):
        end, replacement = edits[start]
        result.append(text[position:start])
        result.append(replacement)
        position = end
    result.append(text[position:])
    open(args.out, "w").write("".join(result))
    print(f"planted: {match.group(2).strip()} takes its scan input from ahead of {skipped.group(2).strip()}, "
          f"{opened.group(2).strip()} has its D input open")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("bench", "check", "plant"))
    parser.add_argument("--top")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--log", help="stitch log of the level")
    parser.add_argument("--partition-log", nargs="*", default=[], help="MODULE=LOG for each partition")
    parser.add_argument("--trace")
    parser.add_argument("--out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--run", type=int, default=24, help="longest run of equal scan input bits")
    args = parser.parse_args()
    {"bench": bench, "check": check, "plant": plant}[args.action](args)


if __name__ == "__main__":
    main()
