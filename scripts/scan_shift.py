#!/usr/bin/env python3
"""Scan shift simulation of the frontage_ipf gate-level netlist with Icarus Verilog."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "frontage_ipf"
CHAIN_CLOCKS = {chain: "core_clk" for chain in range(15)} | {15: "ahb_hclk"}
MACROS = ["fakeram_256x64", "fakeram_256x128", "fakeram7_256x32"]
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
SHIFT_HOLD = {"core_rst_n": 1, "ahb_hresetn": 1, "test_mode": 1, "scan_enable": 1, "ahb_hready": 1}


def stop(message):
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def options():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", nargs="?", default=os.environ.get("SCAN_NETLIST", "build/flow/6_final.v"))
    parser.add_argument("--chains", default=os.environ.get("SCAN_CHAINS", "build/flow/scan_chains_tree.tsv"))
    parser.add_argument("--work", default=os.environ.get("SCAN_WORK", "build/sims/scan_shift"))
    parser.add_argument("--margin", type=int, default=128)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each of compile and run")
    return parser.parse_args()


# Netlist
def read_netlist(path):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        stop(f"{path} holds no module {TOP}")
    ports = {}
    instances = {}
    aliases = {}
    for statement in header.group(1).split(";"):
        statement = statement.strip()
        declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$", statement, re.S)
        if declaration:
            width = 1 if declaration.group(2) is None else abs(int(declaration.group(2)) - int(declaration.group(3))) + 1
            for name in declaration.group(4).split(","):
                ports[name.strip()] = (declaration.group(1), width)
            continue
        alias = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]]+)$", statement)
        if alias:
            aliases[alias.group(1)] = alias.group(2)
            aliases[alias.group(2)] = alias.group(1)
            continue
        cell = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
        if cell and cell.group(1) not in ("module", "wire", "assign", "reg", "supply0", "supply1"):
            pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", cell.group(3))}
            instances[cell.group(2)] = (cell.group(1), pins)
    return ports, instances, aliases


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def port_path(instances, aliases, drivers, loads, start, end, forward):
    """Cells between a chain end and its port, following single-input buffers and inverters."""
    # Hold repair can string a dozen or more buffers on a scan port's path.
    cells = []
    net = start
    for _ in range(64):
        if end in (net, aliases.get(net)):
            return cells
        if net not in (loads if forward else drivers):
            net = aliases.get(net, net)
        if forward:
            step = [(name, pins["Y"]) for name, pin, pins in loads.get(net, []) if pin == "A" and "Y" in pins]
        else:
            step = [(name, pins["A"]) for name, pin, pins in drivers.get(net, []) if pin == "Y" and "A" in pins]
        step = [(name, following) for name, following in step if re.match(r"(BUF|INV|HB)", instances[name][0])]
        if len(step) != 1:
            return None
        cells.append(instances[step[0][0]][0])
        net = step[0][1]
    return None


# Cell models
def write_cell_models(folder):
    library = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = []
    for vt in ("L", "R", "SL"):
        for name in CELL_FILES:
            source = library / name
            if not source.is_file():
                stop(f"cell model {source} missing")
            body = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", source.read_text())

            # Icarus runs without specify, so the timing checks and the gates
            # that only feed them are dropped, and the delayed copies of the
            # inputs become the inputs. This saves a third of the run time.
            body = re.sub(r"[ \t]*// Timing\n.*?endspecify\n", "", body, flags=re.S)
            body = re.sub(r"\bdelayed_", "", body)
            if re.search(r"\bspecify\b|\$setuphold", body):
                stop(f"{source}: timing section left after stripping")

            # Flops and latches get 20 ps from clock to output. A flop behind a
            # clock gate or a clock buffer sees its edge a few zero-delay
            # steps late, and would otherwise catch the new value of its
            # neighbour in the chain.
            if name.startswith("asap7sc7p5t_SEQ"):
                body, delayed = re.subn(r"\bbuf \((QN?), ", r"buf #0.02 (\1, ", body)
                if delayed < 20:
                    stop(f"{source}: found {delayed} flop outputs to delay, expected 20 or more")
            target = folder / f"{vt}_{name}"
            target.write_text(body)
            models.append(target)
    return models


# Testbench
def write_testbench(path, ports, chains, cycles):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width > 1 else ""
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} {vector}{name};")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    lines += [f"  {TOP} dut (\n{connections}\n  );", ""]

    lines += [f"  reg [15:0] pattern [0:{cycles - 1}];", "  integer cycle, stream, states;", ""]
    lines.append("  task dump_states;")
    lines.append("    begin")
    for chain in sorted(chains):
        for instance in chains[chain]:
            lines.append(f'      $fdisplay(states, "%b", dut.\\{instance} .QN);')
    lines += ["    end", "  endtask", ""]

    lines += ["  initial begin", '    $readmemb("pattern.mem", pattern);']
    for name, (direction, width) in ports.items():
        if direction == "input":
            lines.append(f"    {name} = {SHIFT_HOLD.get(name, 0)};")
    lines += [
        '    stream = $fopen("scan_out.txt", "w");',
        '    states = $fopen("states.txt", "w");',
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      #2 scan_in = pattern[cycle];",
        "      #3 core_clk = 1; ahb_hclk = 1;",
        '      #3 $fdisplay(stream, "%b", scan_out);',
        "      #2 core_clk = 0; ahb_hclk = 0;",
        "    end",
        "    dump_states;",
        "    $fclose(stream);",
        "    $fclose(states);",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def run(command, log, timeout, what, cwd=None):
    start = time.time()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        stop(f"{what} timed out after {timeout} s, see {log}")
    except OSError as error:
        stop(f"{what} could not start: {error}")
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        stop(f"{what} exited with {result.returncode}, see {log}")
    return time.time() - start


def main():
    args = options()
    os.chdir(ROOT)
    netlist = Path(args.netlist)
    chain_file = Path(args.chains)
    work = Path(args.work)
    if "FLOW_HOME" not in os.environ:
        stop("FLOW_HOME is not set")
    for path in [netlist, chain_file] + [ROOT / "tb/macros" / f"{macro}.v" for macro in MACROS]:
        if not path.is_file():
            stop(f"{path} missing")

    # Chain file
    chains = {}
    rows = chain_file.read_text().splitlines()
    if not rows or rows[0].split("\t") != ["chain", "position", "instance", "clock"]:
        stop(f"{chain_file} does not start with the header chain, position, instance, clock")
    for number, row in enumerate(rows[1:], 2):
        fields = row.split("\t")
        if len(fields) != 4:
            stop(f"{chain_file}:{number}: expected 4 fields, found {len(fields)}")
        chain, position, clock = int(fields[0]), int(fields[1]), fields[3]

        # OpenROAD escapes brackets in the chain file, write_verilog does not.
        instance = re.sub(r"\\(.)", r"\1", fields[2])
        if CHAIN_CLOCKS.get(chain) != clock:
            stop(f"{chain_file}:{number}: chain {chain} on {clock}, expected {CHAIN_CLOCKS.get(chain)}")
        order = chains.setdefault(chain, [])
        if position != len(order):
            stop(f"{chain_file}:{number}: chain {chain} position {position} out of order")
        order.append(instance)
    if sorted(chains) != sorted(CHAIN_CLOCKS):
        stop(f"{chain_file} holds chains {sorted(chains)}, expected 0 to 15")

    # Netlist against the chain file
    ports, instances, aliases = read_netlist(netlist)
    for name, width in (("scan_in", 16), ("scan_out", 16), ("core_clk", 1), ("ahb_hclk", 1), ("scan_enable", 1)):
        if ports.get(name, (None, 0))[1] != width:
            stop(f"{netlist} has no port {name} of width {width}")
    by_name = {plain_name(name): name for name in instances}
    chained = set()
    for chain, order in chains.items():
        for instance in order:
            if instance not in by_name:
                stop(f"chain {chain} flop {instance} is not in {netlist}")
            master = instances[by_name[instance]][0]
            if not master.startswith("SDFH"):
                stop(f"chain {chain} flop {instance} is a {master}, not a scan flop")
            chained.add(instance)
    loose = sorted(name for name, (master, _) in instances.items()
                   if master.startswith("SDF") and plain_name(name) not in chained)
    unknown_masters = sorted({master for master, _ in instances.values()
                              if not re.search(r"_ASAP7_75t_(L|R|SL)$", master) and master not in MACROS})
    if unknown_masters:
        stop(f"no model for cells {', '.join(unknown_masters[:5])}")

    drivers, loads = {}, {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            (drivers if pin in ("Y", "QN", "Q", "GCLK", "H", "L") else loads).setdefault(net, []).append((name, pin, pins))

    # Stimulus
    work.mkdir(parents=True, exist_ok=True)
    longest = max(len(order) for order in chains.values())
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    pattern = [[generator.getrandbits(1) for _ in range(16)] for _ in range(cycles)]
    (work / "pattern.mem").write_text("".join("".join(str(bits[chain]) for chain in range(15, -1, -1)) + "\n"
                                              for bits in pattern))
    write_testbench(work / "scan_shift_tb.v", ports, chains, cycles)
    models = write_cell_models(work)

    # Build and run
    sources = [str(work / "scan_shift_tb.v"), str(netlist)] + [str(ROOT / "tb/macros" / f"{m}.v") for m in MACROS]
    compile_seconds = run(["iverilog", "-g2012", "-o", str(work / "scan_shift.vvp"), "-s", "scan_shift_tb"]
                          + sources + [str(model) for model in models],
                          work / "compile.log", args.timeout, "iverilog")
    run_seconds = run(["vvp", "-n", "scan_shift.vvp"], work / "simulation.log", args.timeout, "vvp", cwd=work)
    if "shift done" not in (work / "simulation.log").read_text():
        stop(f"vvp did not finish the shift, see {work / 'simulation.log'}")

    stream = (work / "scan_out.txt").read_text().split()
    states = (work / "states.txt").read_text().split()
    if len(stream) != cycles or len(states) != len(chained):
        stop(f"simulation wrote {len(stream)} of {cycles} scan_out samples and {len(states)} of {len(chained)} flop states")

    # Check
    failed = 0
    state_index = 0
    for chain in sorted(chains):
        order = chains[chain]
        length = len(order)
        parity = length % 2
        first_si = instances[by_name[order[0]]][1].get("SI")
        last_qn = instances[by_name[order[-1]]][1].get("QN")
        head = port_path(instances, aliases, drivers, loads, f"scan_in[{chain}]", first_si, True)
        tail = port_path(instances, aliases, drivers, loads, f"scan_out[{chain}]", last_qn, False)

        unknown, wrong, first_unknown, first_wrong = 0, 0, None, None
        for shift in range(length - 1, cycles):
            seen = stream[shift][15 - chain]
            expected = str(pattern[shift - length + 1][chain] ^ parity)
            if seen not in "01":
                unknown += 1
                first_unknown = first_unknown or (shift, seen)
            elif seen != expected:
                wrong += 1
                first_wrong = first_wrong or (shift, seen, expected)
        checked = cycles - length + 1

        held_wrong, first_held = 0, None
        for position, instance in enumerate(order):
            seen = states[state_index]
            state_index += 1
            expected = str(pattern[cycles - 1 - position][chain] ^ ((position + 1) % 2))
            if seen != expected:
                held_wrong += 1
                first_held = first_held or (position, instance, seen, expected)

        ports_text = "in {}, out {}".format(
            "+".join(head) if head else ("direct" if head == [] else "not traced"),
            "+".join(reversed(tail)) if tail else ("direct" if tail == [] else "not traced"))
        summary = (f"{length} flops on {CHAIN_CLOCKS[chain]}, {'odd' if parity else 'even'} inversion, "
                   f"{checked} bits out, port cells {ports_text}")
        inverting = sum(cell.startswith("INV") for cell in (head or []) + (tail or []))
        if unknown:
            print(f"FAIL chain {chain}: scan_out[{chain}] unknown ({first_unknown[1]}) from shift {first_unknown[0]}, "
                  f"{unknown} of {checked} bits unknown, {summary}")
        elif wrong:
            print(f"FAIL chain {chain}: scan_out[{chain}] wrong from shift {first_wrong[0]} "
                  f"({first_wrong[1]}, expected {first_wrong[2]}), {wrong} of {checked} bits wrong, {summary}")
        elif held_wrong:
            position, instance, seen, expected = first_held
            print(f"FAIL chain {chain}: {held_wrong} of {length} flops hold the wrong value after shift {cycles - 1}, "
                  f"first at position {position} ({instance}: {seen}, expected {expected}), {summary}")
        elif head is None or tail is None or inverting % 2:
            print(f"FAIL chain {chain}: port path not made of buffers, {summary}")
        else:
            print(f"PASS chain {chain}: {summary}")
            continue
        failed += 1

    if loose:
        print(f"FAIL loose flops: {len(loose)} scan flops in no chain, first {plain_name(loose[0])}")
        failed += 1
    total = sum(len(order) for order in chains.values())
    timing = f"compile {compile_seconds:.0f} s, shift {run_seconds:.0f} s"
    if failed:
        print(f"FAIL scan shift: {failed} failures in {len(chains)} chains of {total} flops, {cycles} shifts, "
              f"seed {args.seed}, {timing}")
        sys.exit(1)
    print(f"PASS scan shift: {len(chains)} chains of {total} flops, {cycles} shifts, seed {args.seed}, {timing}")


if __name__ == "__main__":
    main()
