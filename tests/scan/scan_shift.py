import argparse
import json
import math
import os
import re
import subprocess
import sys
from pathlib import Path

PERIOD = 40.0
SAMPLE = PERIOD / 4
COMPARED = 128
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_1$")


class CheckFailed(Exception):
    pass


def ranges(text):
    """'0-19=clk,20=tck' as {0: 'clk', ..., 20: 'tck'}."""
    found = {}
    for item in filter(None, text.split(",")):
        span, value = item.split("=")
        first, _, last = span.partition("-")
        for index in range(int(first), int(last or first) + 1):
            found[index] = value
    return found


def run(command, log, limit, **options):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit, **options)
        except subprocess.TimeoutExpired:
            raise CheckFailed(f"time-out after {limit} s in {command[0]}, see {log}") from None
    if result.returncode:
        raise CheckFailed(f"{command[0]} exited with {result.returncode}, see {log}")


# NETLIST
def read_netlist(args, out):
    libs = [Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")]
    libs += [Path(os.environ["PDK_ROOT"], f"ihp-sg13g2/libs.ref/sg13g2_sram/lib/{name}_typ_1p20V_25C.lib") for name in SRAMS]
    for path in libs:
        if not path.is_file():
            raise CheckFailed(f"missing {path}")
    script = [f"read_liberty -lib {path}" for path in libs]
    script += [f"read_verilog {path}" for path in args.netlist]
    script += [f"hierarchy -check -top {args.top}", "flatten -noscopeinfo", "opt_clean", f"write_json {out / 'netlist.json'}"]
    (out / "netlist.ys").write_text("\n".join(script) + "\n")
    run(["yosys", "-q", "-s", str(out / "netlist.ys")], out / "netlist.log", args.time_limit, env=os.environ | {"TMPDIR": "/tmp"})
    design = json.loads((out / "netlist.json").read_text())
    if args.top not in design["modules"]:
        raise CheckFailed(f"the netlist has no module {args.top}")
    return design["modules"][args.top]


class Netlist:
    def __init__(self, module):
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if pin not in directions:
                    raise CheckFailed(f"cell {cell['type']} of {name} has no direction for pin {pin}")
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.outputs = {}
        self.inputs = {}
        for port, entry in self.ports.items():
            for index, bit in enumerate(entry["bits"]):
                side = self.outputs if entry["direction"] == "output" else self.inputs
                side.setdefault(bit, []).append((port, index))

    def type(self, name):
        return self.cells[name]["type"]

    def pin(self, name, pin):
        bits = self.cells[name]["connections"].get(pin)
        return bits[0] if bits else None

    def is_scan_flop(self, name):
        pins = self.cells[name]["connections"]
        return "SCD" in pins and "SCE" in pins and "CLK" in pins

    def is_latch(self, name):
        pins = self.cells[name]["connections"]
        return "D" in pins and ("GATE" in pins or "GATE_N" in pins) and "CLK" not in pins


# CHAINS
def successors(netlist, bit, parity, scan_out):
    """The chain elements and scan outputs that a net reaches through buffers and inverters."""
    found = []
    stack = [(bit, parity)]
    seen = set()
    while stack:
        bit, parity = stack.pop()
        if bit in seen or isinstance(bit, str):
            continue
        seen.add(bit)
        for port, index in netlist.outputs.get(bit, []):
            if port == scan_out:
                found.append(("port", index, parity))
        for name, pin in netlist.loads.get(bit, []):
            kind = netlist.type(name)
            if pin == "SCD" and netlist.is_scan_flop(name):
                found.append(("flop", name, parity))
            elif pin == "D" and netlist.is_latch(name):
                found.append(("latch", name, parity))
            elif pin == "A" and BUFFER.match(kind):
                stack.append((netlist.pin(name, "X"), parity))
            elif pin == "A" and INVERTER.match(kind):
                stack.append((netlist.pin(name, "Y"), parity ^ 1))
    return found


def clock_of(netlist, name, pin, cache):
    """The clock port behind a pin, and whether it arrives inverted."""
    bit = netlist.pin(name, pin)
    inverted = 0
    path = []
    while True:
        if bit in cache:
            root, more = cache[bit]
            inverted ^= more
            break
        if bit in netlist.inputs:
            root = netlist.inputs[bit][0][0]
            break
        if bit not in netlist.driver:
            raise CheckFailed(f"the clock of {name} is undriven")
        cell, out = netlist.driver[bit]
        kind = netlist.type(cell)
        path.append((bit, inverted))
        if BUFFER.match(kind):
            bit = netlist.pin(cell, "A")
        elif INVERTER.match(kind):
            bit = netlist.pin(cell, "A")
            inverted ^= 1
        elif CLOCK_GATE.match(kind) and out == "GCLK":
            bit = netlist.pin(cell, "CLK")
        else:
            raise CheckFailed(f"the clock of {name} passes through {cell} ({kind}), which this check does not follow")
    for seen, before in path:
        cache[seen] = (root, inverted ^ before)
    return root, inverted


def trace(netlist, index, scan_in, scan_out):
    ahead = [(netlist.ports[scan_in]["bits"][index], 0)]
    elements = []
    while True:
        found = [item for bit, parity in ahead if bit is not None for item in successors(netlist, bit, parity, scan_out)]
        where = elements[-1][1] if elements else f"{scan_in}[{index}]"
        if not found:
            raise CheckFailed(f"chain {index} stops at {where} after {len(elements)} elements")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise CheckFailed(f"chain {index} forks at {where} into {names}")
        kind, name, parity = found[0]
        if kind == "port":
            if name != index:
                raise CheckFailed(f"chain {index} ends at {scan_out}[{name}]")
            return elements, parity
        if (kind, name) in elements:
            raise CheckFailed(f"chain {index} loops at {name}")
        elements.append((kind, name))
        ahead = [(netlist.pin(name, "Q"), parity), (netlist.pin(name, "Q_N"), parity ^ 1)]


def clock_pin(netlist, kind, name):
    if kind == "flop":
        return "CLK"
    return "GATE_N" if "GATE_N" in netlist.cells[name]["connections"] else "GATE"


def latency(netlist, elements, clocks):
    """Cycles from scan_in to scan_out, with rising edges at k PERIOD and the input set at k PERIOD + SAMPLE."""
    time = SAMPLE
    half = PERIOD / 2
    for kind, name in elements:
        pin = clock_pin(netlist, kind, name)
        _, inverted = clocks[name]
        if kind == "flop":
            phase = half if inverted else 0.0
            time = (math.floor((time - phase) / PERIOD) + 1) * PERIOD + phase
        else:
            # A latch passes its input while its gate is open and holds it from the closing edge.
            opens_low = (pin == "GATE_N") != bool(inverted)
            start = half if opens_low else 0.0
            offset = (time - start) % PERIOD
            if offset >= half:
                time = (math.floor((time - start) / PERIOD) + 1) * PERIOD + start
    return math.ceil((time - SAMPLE) / PERIOD)


# TESTBENCH
def testbench(args, netlist, chains, holds, clock_ports):
    width = len(netlist.ports[args.scan_in]["bits"])
    cycles = max(chain["latency"] for chain in chains) + COMPARED
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    lines.append(f"  localparam int CHAINS = {width};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LATENCY [CHAINS] = '{" + ", ".join(str(chain["latency"]) for chain in chains) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(chain["inverted"]) for chain in chains) + "};")
    lines.append("")
    for port, entry in netlist.ports.items():
        size = len(entry["bits"])
        declared = f"logic [{size - 1}:0]" if size > 1 else "logic"
        if entry["direction"] == "input" and port in clock_ports:
            lines.append(f"  {declared} {port} = 1'b1;")
        elif entry["direction"] == "input" and port == args.scan_in:
            lines.append(f"  {declared} {port} = '0;")
        elif entry["direction"] == "input":
            lines.append(f"  {declared} {port} = {size}'d{holds.get(port, 0)};")
        else:
            lines.append(f"  {declared} {port};")
    connections = ",\n".join(f"    .{port}({port})" for port in netlist.ports)
    lines += ["", f"  {args.top} dut (", connections, "  );", ""]
    lines += ["  // CLOCKS"]
    for port in sorted(clock_ports):
        lines.append(f"  always #{PERIOD / 2} {port} = ~{port};")
    lines += f"""
  // SHIFT
  bit sent [CHAINS][CYCLES];
  int mismatches [CHAINS];
  int first [CHAINS];

  initial begin
    int errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      first[chain] = -1;
    end
    #{SAMPLE};
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain] && {args.scan_out}[chain] !== (sent[chain][cycle - LATENCY[chain]] ^ INVERTED[chain])) begin
          mismatches[chain]++;
          if (first[chain] < 0) first[chain] = cycle;
        end
        sent[chain][cycle] = 1'($urandom);
        {args.scan_in}[chain] = sent[chain][cycle];
      end
      #{PERIOD};
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d compared %0d mismatches %0d first %0d", chain, CYCLES - LATENCY[chain], mismatches[chain], first[chain]);
      errors += mismatches[chain];
    end
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
""".splitlines()
    return "\n".join(lines) + "\n"


def models(args, netlist, out):
    """Cells from Liberty, the clock gate's own model, stubs for cells without outputs, and the SRAMs' models."""
    lib = Path(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = out / "cells.v"
    if not cells.exists() or cells.stat().st_mtime < lib.stat().st_mtime:
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {lib}; write_verilog -noattr {cells}"], out / "cells.log",
            args.time_limit, env=os.environ | {"TMPDIR": "/tmp"})
    defined = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M)) | {"sg13g2_slgcp_1"}
    files = [cells, Path(__file__).with_name("sg13g2_slgcp_1.v")]
    sram = Path(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    stubs = []
    used = {cell["type"]: cell for cell in netlist.cells.values()}
    for kind, cell in sorted(used.items()):
        if kind in defined:
            continue
        if kind.startswith("RM_IHPSG13_"):
            files.append(sram / f"{kind}.v")
            continue
        directions = cell.get("port_directions", {})
        if any(direction != "input" for direction in directions.values()):
            raise CheckFailed(f"no simulation model for {kind}")
        stubs.append(f"module {kind} ({', '.join(directions)});\n" + "".join(f"  input {pin};\n" for pin in directions) + "endmodule\n")
    if any(kind.startswith("RM_IHPSG13_") for kind in used):
        files += [sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v", sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
    (out / "stubs.v").write_text("".join(stubs))
    files.append(out / "stubs.v")
    for path in files:
        if not path.is_file():
            raise CheckFailed(f"missing {path}")
    return files


def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for tool in ("yosys", "verilator"):
        if subprocess.run(["which", tool], capture_output=True).returncode:
            raise CheckFailed(f"{tool} not found")
    if not args.netlist:
        raise CheckFailed("no netlist given")
    for path in args.netlist:
        if not Path(path).is_file() or not Path(path).stat().st_size:
            raise CheckFailed(f"missing or empty netlist {path}")

    netlist = Netlist(read_netlist(args, out))
    for port in (args.scan_in, args.scan_out):
        if port not in netlist.ports:
            raise CheckFailed(f"the top has no port {port}")
    width = len(netlist.ports[args.scan_in]["bits"])
    if width != args.chains or len(netlist.ports[args.scan_out]["bits"]) != args.chains:
        raise CheckFailed(f"{width} scan inputs and {len(netlist.ports[args.scan_out]['bits'])} scan outputs, expected {args.chains} chains")

    # TRACE
    domains = ranges(args.domains)
    through = ranges(args.through)
    chains = []
    on_chain = set()
    clocks = {}
    cache = {}
    for index in range(width):
        elements, inverted = trace(netlist, index, args.scan_in, args.scan_out)
        for kind, name in elements:
            clocks[name] = clock_of(netlist, name, clock_pin(netlist, kind, name), cache)
        flops = [name for kind, name in elements if kind == "flop"]
        roots = sorted({clocks[name][0] for _, name in elements})
        if index in domains and roots != [domains[index]]:
            raise CheckFailed(f"chain {index} is clocked by {', '.join(roots)}, expected {domains[index]}")
        if index in through and not any(name.startswith(through[index] + ".") for name in flops):
            raise CheckFailed(f"chain {index} has no flop in {through[index]}")
        on_chain.update(flops)
        chains.append({"flops": len(flops), "latches": len(elements) - len(flops), "inverted": inverted,
                       "latency": latency(netlist, elements, clocks), "clock": ",".join(roots)})
        print(f"chain {index}: {len(flops)} flops, {len(elements) - len(flops)} latches, clock {chains[-1]['clock']}, "
              f"{'inverted, ' if inverted else ''}latency {chains[-1]['latency']}")
    scan_flops = [name for name in netlist.cells if netlist.is_scan_flop(name)]
    missed = [name for name in scan_flops if name not in on_chain]
    plain = [name for name, cell in netlist.cells.items() if "CLK" in cell["connections"] and "Q" in cell["connections"]
             and not netlist.is_scan_flop(name)]
    print(f"scan flops {len(scan_flops)}, on chains {len(on_chain)}, flops without scan {len(plain)}")
    if missed:
        raise CheckFailed(f"{len(missed)} scan flops are on no chain, such as {', '.join(sorted(missed)[:3])}")

    # SIMULATION
    holds = {name: int(value) for name, value in (item.split("=") for item in args.hold)}
    clock_ports = {root for root, _ in clocks.values()}
    (out / "scan_shift_tb.sv").write_text(testbench(args, netlist, chains, holds, clock_ports))
    files = models(args, netlist, out)
    build = out / "obj"
    run(["verilator", "--binary", "--timing", "-j", str(args.threads), "-O1", "--top-module", "scan_shift_tb",
         "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
         "-Mdir", str(build), "-o", "scan_shift_tb", str(out / "scan_shift_tb.sv"), *args.netlist, *map(str, files)],
        out / "build.log", args.time_limit)
    run([str(build / "scan_shift_tb"), "+verilator+rand+reset+2", "+verilator+seed+1"], out / "sim.log", args.time_limit)
    log = (out / "sim.log").read_text()
    results = re.findall(r"^CHAIN (\d+) compared (\d+) mismatches (\d+) first (-?\d+)$", log, re.M)
    if len(results) != width or not re.search(r"^SCAN (PASS|FAIL)$", log, re.M):
        raise CheckFailed(f"the simulation gave no result for every chain, see {out / 'sim.log'}")
    bad = [(int(chain), int(count), int(cycle)) for chain, _, count, cycle in results if int(count)]
    for chain, count, cycle in bad:
        print(f"chain {chain}: {count} mismatches, the first at cycle {cycle}")
    if bad:
        raise CheckFailed(f"{len(bad)} of {width} chains do not shift the pattern, see {out / 'sim.log'}")
    if "SCAN PASS" not in log:
        raise CheckFailed(f"the simulation did not pass, see {out / 'sim.log'}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="*")
    parser.add_argument("--top", default="chdec_cluster")
    parser.add_argument("--chains", type=int, default=21)
    parser.add_argument("--domains", default="0-19=clk,20=tck")
    parser.add_argument("--through", default="0-3=u_core0,4-7=u_core1,8-11=u_core2,12-15=u_core3")
    parser.add_argument("--hold", nargs="*", default=["test_mode=1", "scan_en=1", "rst_n=1", "trst_n=1"])
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--time-limit", type=int, default=3600)
    args = parser.parse_args()
    try:
        for name in ("PDK_ROOT", "FLOW_HOME"):
            if name not in os.environ:
                raise CheckFailed(f"{name} is not set")
        check(args)
    except CheckFailed as error:
        print(f"CHECK scan-shift FAIL: {error}")
        sys.exit(1)
    print("CHECK scan-shift PASS")


if __name__ == "__main__":
    main()
