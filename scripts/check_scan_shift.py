#!/usr/bin/env python3
"""Shift a pattern through every scan chain of a netlist in shift mode and compare scan_out and each flop."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

from cell_models import write_cell_models

CHAINS = 16
TAIL = 64
PEEKS = 8
BENCH_TOP = "wbh_scan_shift_tb"

BENCH = """`timescale 1ns/1ps

module wbh_scan_shift_tb;

    localparam int CHAINS = {chains};
    localparam int SHIFTS = {shifts};
    localparam int PEEKS = {peek_count};
    localparam int LENGTH [CHAINS] = '{{{lengths}}};

    logic core_clk = 1'b0;
    logic fab_clk = 1'b0;

    always #5 core_clk = ~core_clk;
    always #5 fab_clk = ~fab_clk;

    logic core_rst_n = 1'b1;
    logic fab_rst_n = 1'b1;
    logic scan_en = 1'b1;
    logic [15:0] scan_in = '0;
    wire [15:0] scan_out;
    logic orn_valid = 1'b0;
    logic [19:0] orn_row = '0;
    wire orn_ready;
    logic llc_rsp_valid = 1'b0;
    logic [5:0] llc_rsp_id = '0;
    logic llc_rsp_dirty = 1'b0;
    logic [511:0] llc_rsp_data = '0;
    logic [63:0] llc_rsp_ecc = '0;
    wire prb_valid;
    wire [26:0] prb_addr;
    wire [1:0] prb_way;
    wire [5:0] prb_id;
    logic prb_ready = 1'b0;
    wire prb_done_valid;
    wire [5:0] prb_done_id;
    wire prb_done_written;
    logic snp_valid = 1'b0;
    logic [1:0] snp_type = '0;
    logic [26:0] snp_addr = '0;
    logic [3:0] upd_valid = '0;
    logic [43:0] upd_index = '0;
    logic [255:0] upd_word = '0;
    wire wq_valid;
    wire [26:0] wq_addr;
    wire [511:0] wq_data;
    wire [63:0] wq_ecc;
    wire wq_poison;
    logic wq_credit_return = 1'b0;
    logic ahb_hsel = 1'b0;
    logic [11:0] ahb_haddr = '0;
    logic [1:0] ahb_htrans = '0;
    logic ahb_hwrite = 1'b0;
    logic [2:0] ahb_hsize = 3'd2;
    logic [31:0] ahb_hwdata = '0;
    logic ahb_hready = 1'b1;
    wire [31:0] ahb_hrdata;
    wire ahb_hreadyout;
    wire ahb_hresp;

    wbh dut (.*);

    function automatic logic pattern(int chain, int cycle);
        logic [31:0] mixed;
        mixed = 32'(cycle) * 32'h9e3779b1 ^ 32'(chain) * 32'h85ebca6b;
        mixed = mixed ^ (mixed >> 15);
        mixed = mixed * 32'h2c1b3c6d;
        mixed = mixed ^ (mixed >> 12);
        return mixed[7];
    endfunction

    int compared [CHAINS];
    int matched [CHAINS];
    int inverted [CHAINS];
    int peeked [CHAINS];
    int misplaced [CHAINS];

    // scan_out after a chain's length of edges is the bit that went in, inverted by each QN on the way
    initial begin
        logic expected;
        for (int edges = 0; edges <= SHIFTS; edges++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (edges >= LENGTH[chain]) begin
                    expected = pattern(chain, edges - LENGTH[chain]) ^ LENGTH[chain][0];
                    compared[chain]++;
                    matched[chain] += scan_out[chain] === expected;
                    inverted[chain] += scan_out[chain] === !expected;
                end
                scan_in[chain] = pattern(chain, edges);
            end
            if (edges > SHIFTS - PEEKS) begin
                peek_all(edges);
            end
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("CHAIN %0d length %0d compared %0d matched %0d inverted %0d peeked %0d misplaced %0d",
                     chain, LENGTH[chain], compared[chain], matched[chain], inverted[chain], peeked[chain],
                     misplaced[chain]);
        end
        $display("SCAN SHIFT DONE");
        $finish;
    end

    // flop k of a chain holds the bit that went in k + 1 edges ago, inverted k + 1 times
    task automatic peek(int edges, int chain, int position, logic value);
        peeked[chain]++;
        if (value !== (pattern(chain, edges - 1 - position) ^ !position[0])) begin
            misplaced[chain]++;
        end
    endtask

    task automatic peek_all(int edges);
{peeks}
    endtask

    initial begin
        #{watchdog};
        $display("SCAN SHIFT TIMEOUT");
        $finish;
    end

endmodule
"""


def read_chains(path):
    chains = []
    with open(path) as listing:
        for number, line in enumerate(listing, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                if len(words) != 4 or not words[1].isdigit() or not words[3].isdigit():
                    raise ValueError(f"{path}:{number}: unreadable chain line: {line.strip()}")
                chains.append({"index": int(words[1]), "domain": words[2], "length": int(words[3]), "flops": []})
            elif len(words) == 1 and chains:
                chains[-1]["flops"].append(words[0].replace("\\", ""))
            else:
                raise ValueError(f"{path}:{number}: unreadable line: {line.strip()}")
    return chains


def netlist_instances(path):
    names = set()
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*SDF\w+\s+(\\\S+|\w+)\s", line)
            if match:
                names.add(match.group(1).lstrip("\\"))
    return names


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="run command of the four-state simulator")
    parser.add_argument("--gate-options", default="", help="simulator options for gate netlists")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    try:
        chains = read_chains(arguments.chains)
        with open(arguments.design) as handle:
            design = json.load(handle)
        flops = netlist_instances(arguments.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL scan shift: {error}")
        sys.exit(1)

    failed = 0
    indices = [chain["index"] for chain in chains]
    if indices != list(range(CHAINS)):
        print(f"FAIL scan shift: chains {indices} listed, 0 to {CHAINS - 1} expected")
        sys.exit(1)
    for chain in chains:
        absent = [name for name in chain["flops"] if name not in flops]
        if len(chain["flops"]) != chain["length"] or absent:
            print(f"FAIL scan shift chain {chain['index']}: {len(chain['flops'])} flops listed for length "
                  f"{chain['length']}, {len(absent)} not scan flops of the netlist {absent[:3]}")
            failed += 1
    if failed:
        sys.exit(1)

    shifts = max(chain["length"] for chain in chains) + TAIL
    peeks = "\n".join(f"        peek(edges, {chain['index']}, {position}, dut.{escaped(name)}.QN);"
                      for chain in chains for position, name in enumerate(chain["flops"]))
    bench = os.path.join(arguments.out, "wbh_scan_shift_tb.sv")
    with open(bench, "w") as handle:
        handle.write(BENCH.format(chains=CHAINS, shifts=shifts, peek_count=PEEKS, peeks=peeks, watchdog=20 * (shifts + 10),
                                  lengths=", ".join(str(chain["length"]) for chain in chains)))
    models = os.path.join(arguments.out, "cells.v")
    absent = write_cell_models([arguments.netlist], models)
    if absent:
        print(f"FAIL scan shift: no model for {' '.join(absent[:10])}")
        sys.exit(1)
    file_list = os.path.join(arguments.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join([models] + [f"macros/{name}.sv" for name in design["macros"]] +
                               [arguments.netlist, bench]) + "\n")

    command = shlex.split(arguments.simulator) + shlex.split(arguments.gate_options) + \
        ["-f", file_list, "--top", BENCH_TOP]
    log_path = os.path.join(arguments.out, "sim.log")
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"FAIL scan shift: no verdict within {arguments.timeout} s, see {log_path}")
        sys.exit(1)
    except OSError as error:
        print(f"FAIL scan shift: the simulator did not start ({error})")
        sys.exit(1)
    seconds = time.monotonic() - start

    with open(log_path, errors="replace") as log:
        lines = log.read().splitlines()
    results = {}
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) compared (\d+) matched (\d+) inverted (\d+) peeked (\d+) "
                         r"misplaced (\d+)$", line)
        if match:
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
    if status != 0 or "SCAN SHIFT DONE" not in lines or sorted(results) != list(range(CHAINS)):
        print(f"FAIL scan shift: the simulation ended without every chain's result (exit {status}), "
              f"see {log_path}")
        sys.exit(1)

    for chain in chains:
        length, compared, matched, inverted, peeked, misplaced = results[chain["index"]]
        good = compared >= TAIL and matched == compared and peeked == PEEKS * length and misplaced == 0
        detail = (f"{chain['domain']}, {length} flops, scan_out {matched} of {compared} shifts right, "
                  f"{peeked - misplaced} of {peeked} flop samples hold their listed bit")
        if inverted == compared:
            detail += ", scan_out inverted throughout"
        print(f"{'PASS' if good else 'FAIL'} scan shift chain {chain['index']}: {detail}")
        failed += not good
    print(f"{'PASS' if not failed else 'FAIL'} scan shift: {CHAINS - failed} of {CHAINS} chains, "
          f"{shifts} shifts at 10 ns, {seconds:.0f} s")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
