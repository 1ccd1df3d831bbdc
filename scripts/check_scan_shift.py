#!/usr/bin/env python3
# =============================================================================
# check_scan_shift.py -- shift a pattern through every scan chain
# =============================================================================
"""Traces the scan chains of a netlist from scan_in to scan_out, then runs a
shift simulation in Verilator with the kit's cell models and checks that
every chain returns its pattern after exactly its length in clock cycles.

Exit 0 when every chain passes, 1 when one fails, 2 when the check cannot run.
"""

import argparse
import os
import re
import subprocess
import sys

SHIFT_PERIOD_NS = 50
CHECKED_BITS = 256

BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate|dlymetal|clkdlybuf)")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)")


def give_up(message):
    print(f"check_scan_shift: {message}", file=sys.stderr)
    sys.exit(2)


class ChainError(Exception):
    pass


# =============================================================================
# Netlist
# =============================================================================

def net_name(text):
    """One net as written in a connection, escapes removed."""
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def read_netlist(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        give_up(f"{path} has no module {top}")
    instances = []
    aliases = []
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|supply[01]|tri)\b", statement):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(right), net_name(left)))
            continue
        found = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        cell, name, body = found.groups()
        pins = {pin: net_name(net) for pin, net in
                re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)?[^()]*?)\s*\)", body)}
        instances.append((cell, net_name(name), pins))
    return instances, aliases


# =============================================================================
# Chains
# =============================================================================

def trace_chains(instances, aliases, chain_count):
    loads = {}
    for index, (cell, name, pins) in enumerate(instances):
        for pin, net in pins.items():
            if pin in ("SCD", "A"):
                loads.setdefault(net, []).append((index, pin))
    for source, target in aliases:
        loads.setdefault(source, []).append((None, target))

    # Spare flops have their scan data and clock on a tie cell and belong to
    # no chain.
    tied = {net for cell, name, pins in instances if "__conb_" in cell for net in pins.values()}
    scan_flops = [index for index, (cell, name, pins) in enumerate(instances)
                  if "SCD" in pins and not (pins["SCD"] in tied and pins.get("CLK") in tied)]
    spares = sum(1 for cell, name, pins in instances
                 if "SCD" in pins and pins["SCD"] in tied and pins.get("CLK") in tied)

    def follow(net, parity):
        """Scan inputs and scan_out ports behind a net, through buffers and
        inverters: a list of (flop index or port name, parity)."""
        found = []
        queue = [(net, parity)]
        seen = set()
        while queue:
            net, parity = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                found.append((net, parity))
            for index, pin in loads.get(net, []):
                if index is None:
                    queue.append((pin, parity))
                    continue
                cell, name, pins = instances[index]
                if pin == "SCD":
                    found.append((index, parity))
                elif BUFFER.search(cell) and "X" in pins:
                    queue.append((pins["X"], parity))
                elif INVERTER.search(cell) and "Y" in pins:
                    queue.append((pins["Y"], parity ^ 1))
        return found

    chains = []
    on_chain = set()
    for chain in range(chain_count):
        flops = []
        found = follow(f"scan_in[{chain}]", 0)
        while True:
            if len(found) != 1:
                targets = [t if isinstance(t, str) else instances[t][1] for t, _ in found]
                raise ChainError(f"chain {chain} forks or breaks after {len(flops)} flops: {targets or 'nothing'}")
            target, parity = found[0]
            if isinstance(target, str):
                if target != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {target}")
                break
            if target in on_chain:
                raise ChainError(f"chain {chain} runs into {instances[target][1]} a second time")
            on_chain.add(target)
            flops.append(target)
            pins = instances[target][2]
            found = []
            if "Q" in pins:
                found += follow(pins["Q"], parity)
            if "Q_N" in pins:
                found += follow(pins["Q_N"], parity ^ 1)
        chains.append((len(flops), parity))

    missing = [instances[index][1] for index in scan_flops if index not in on_chain]
    return chains, missing, spares


# =============================================================================
# Testbench
# =============================================================================

def write_testbench(path, top, chains):
    lengths = ", ".join(str(length) for length, parity in chains)
    parities = "".join(str(parity) for length, parity in reversed(chains))
    cycles = max(length for length, parity in chains) + CHECKED_BITS
    count = len(chains)
    text = f"""\
// =============================================================================
// scan_shift_tb.sv -- generated by scripts/check_scan_shift.py
// =============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = {count};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit [CHAINS-1:0] PARITY = {count}'b{parities};

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #{SHIFT_PERIOD_NS // 2} clk = ~clk;

  {top} dut (
    .clk(clk),
    .reg_clk(clk),
    .rst_n(1'b1),
    .reg_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_main_tdata('0),
    .s_axis_main_tuser('0),
    .s_axis_main_tvalid(1'b0),
    .s_axis_main_tready(),
    .s_axis_ref_tdata('0),
    .s_axis_ref_tuser('0),
    .s_axis_ref_tvalid(1'b0),
    .s_axis_ref_tready(),
    .m_axis_out_tdata(),
    .m_axis_out_tuser(),
    .m_axis_out_tvalid(),
    .m_axis_out_tready(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata()
  );

  bit sent [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1 + 32'h9E3779B9 * (chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = sent[chain][cycle - LENGTH[chain]] ^ PARITY[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 5)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            errors[chain]++;
          end
        end
        lfsr[chain] = {{lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]}};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++)
      $display("CHAIN %0d length %0d parity %0d checked %0d errors %0d",
               chain, LENGTH[chain], PARITY[chain], checked[chain], errors[chain]);
    $finish;
  end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="oolong_sic")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--model", action="append", default=[], help="Verilog model of a macro")
    parser.add_argument("--work", required=True, help="folder for the testbench and the build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    for path in [args.netlist, *args.model, f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v"]:
        if not os.path.isfile(path):
            give_up(f"cannot read {path}")

    instances, aliases = read_netlist(args.netlist, args.top)
    try:
        chains, missing, spares = trace_chains(instances, aliases, args.chains)
    except ChainError as error:
        print(f"FAIL {error}")
        return 1
    print(f"{'chain':>5} {'flops':>7} {'parity':>7}")
    for chain, (length, parity) in enumerate(chains):
        print(f"{chain:>5} {length:>7} {parity:>7}")
    print(f"{spares} spare flops, with scan data and clock tied, are on no chain")
    if missing:
        print(f"FAIL {len(missing)} scan flops on no chain, first {missing[0]}")
        return 1

    os.makedirs(args.work, exist_ok=True)
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    write_testbench(bench, args.top, chains)

    build = os.path.join(args.work, "obj")
    # The netlist compiles to a few very large functions, so the C++ is split
    # into groups for the parallel build and compiled with light optimization.
    command = ["verilator", "--binary", "--timing", "-j", str(args.jobs),
               "--output-groups", str(4 * args.jobs), "-CFLAGS", "-O1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift",
               f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v", *args.model,
               args.netlist, bench]
    log = os.path.join(args.work, "verilator.log")
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode:
            give_up(f"Verilator build failed, see {log}")

    run = subprocess.run([os.path.join(build, "scan_shift"), "+verilator+rand+reset+2",
                          f"+verilator+seed+{args.seed}"], capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode:
        give_up(f"simulation ended with {run.returncode}: {run.stderr.strip()}")

    results = {int(m.group(1)): (int(m.group(2)), int(m.group(3)))
               for m in re.finditer(r"CHAIN (\d+) length \d+ parity \d+ checked (\d+) errors (\d+)", run.stdout)}
    failures = 0
    for chain in range(args.chains):
        if chain not in results:
            print(f"FAIL chain {chain}: no result from the simulation")
            failures += 1
            continue
        checked, errors = results[chain]
        if checked < CHECKED_BITS or errors:
            print(f"FAIL chain {chain}: {errors} of {checked} bits wrong at scan_out[{chain}]")
            failures += 1
    if failures:
        return 1
    print(f"check_scan_shift: {args.chains} chains shift {CHECKED_BITS} bits each without error")
    return 0


if __name__ == "__main__":
    sys.exit(main())
