#!/usr/bin/env python3
import argparse
import random
import re
import sys

# shift clocks at the 40 ns period of the shift mode
PERIOD = 40
EXTRA_CYCLES = 64
HELD_HIGH = {"test_mode", "scan_en", "rst_n", "rst_reg_n"}
CLOCKS = {"clk", "clk_reg"}


def read_ports(netlist):
    ports = []
    with open(netlist) as handle:
        for line in handle:
            match = re.match(r"\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                width = int(high) - int(low) + 1 if high is not None else 1
                ports.append((direction, name, width))
    if not ports:
        sys.exit("scan_shift_sim: no ports found in " + netlist)
    return ports


def read_chains(chain_file):
    chains = []
    with open(chain_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            index, clock, length = int(words[0]), words[1], int(words[2])
            names = words[3:]
            if len(names) != length or index != len(chains):
                sys.exit("scan_shift_sim: chain list is malformed at chain %d" % index)
            chains.append((clock, names))
    return chains


def verilog_name(name):
    # odb escapes brackets in names, the netlist writes them as escaped identifiers
    plain = name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def write_testbench(path, ports, chains, seed):
    generator = random.Random(seed)
    longest = max(len(names) for _, names in chains)
    cycles = longest + EXTRA_CYCLES
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    lines = []
    emit = lines.append
    emit("`timescale 1ns/1ps")
    emit("module scan_shift_tb;")
    for direction, name, width in ports:
        kind = "reg" if direction == "input" else "wire"
        emit("    %s [%d:0] %s;" % (kind, width - 1, name))
    emit("    reg [%d:0] pattern [0:%d];" % (cycles - 1, len(chains) - 1))
    emit("    reg [%d:0] seen [0:%d];" % (cycles - 1, len(chains) - 1))
    emit("    integer cycle;")
    emit("    integer chain;")
    emit("    integer errors;")
    emit("    integer misses;")
    emit("")
    connections = ",\n".join("        .%s(%s)" % (name, name) for _, name, _ in ports)
    emit("    vychegda_rpt dut (\n%s\n    );" % connections)
    emit("")
    emit("    task check_register;")
    emit("        input actual;")
    emit("        input expected;")
    emit("        input integer chain_index;")
    emit("        input integer position;")
    emit("        begin")
    emit("            if (actual !== expected) begin")
    emit("                misses = misses + 1;")
    emit("                if (misses <= 20)")
    emit('                    $display("scan_shift: chain %0d register %0d holds %b, expected %b", '
         "chain_index, position, actual, expected);")
    emit("            end")
    emit("        end")
    emit("    endtask")
    emit("")
    emit("    task measure_chain;")
    emit("        input integer chain_index;")
    emit("        input integer expected_length;")
    emit("        integer lag;")
    emit("        integer found;")
    emit("        integer step;")
    emit("        integer good;")
    emit("        begin")
    emit("            found = -1;")
    emit("            for (lag = 1; lag <= %d && found < 0; lag = lag + 1) begin" % (cycles - EXTRA_CYCLES))
    emit("                good = 1;")
    emit("                for (step = lag; step < %d; step = step + 1)" % cycles)
    emit("                    if (seen[chain_index][step] !== pattern[chain_index][step - lag])")
    emit("                        good = 0;")
    emit("                if (good)")
    emit("                    found = lag;")
    emit("            end")
    emit("            if (found == expected_length)")
    emit('                $display("scan_shift: chain %0d length %0d as stitched", chain_index, found);')
    emit("            else begin")
    emit("                errors = errors + 1;")
    emit("                if (found < 0)")
    emit('                    $display("scan_shift: chain %0d broken, scan_out follows scan_in at no length, '
         'expected %0d", chain_index, expected_length);')
    emit("                else")
    emit('                    $display("scan_shift: chain %0d length %0d, expected %0d", '
         "chain_index, found, expected_length);")
    emit("            end")
    emit("        end")
    emit("    endtask")
    emit("")
    emit("    initial begin")
    for index in range(len(chains)):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        emit("        pattern[%d] = %d'b%s;" % (index, cycles, bits))
    for direction, name, width in ports:
        if direction != "input":
            continue
        value = "{%d{1'b1}}" % width if name in HELD_HIGH else "%d'd0" % width
        emit("        %s = %s;" % (name, value))
    emit("        errors = 0;")
    emit("        misses = 0;")
    emit("        rst_n = 1'b0;")
    emit("        rst_reg_n = 1'b0;")
    emit("        #%d;" % PERIOD)
    emit("        rst_n = 1'b1;")
    emit("        rst_reg_n = 1'b1;")
    emit("        #%d;" % PERIOD)
    emit("        for (cycle = 0; cycle < %d; cycle = cycle + 1) begin" % cycles)
    emit("            for (chain = 0; chain < %d; chain = chain + 1)" % len(chains))
    emit("                scan_in[chain] = pattern[chain][cycle];")
    emit("            #%d;" % (PERIOD // 4))
    emit("            for (chain = 0; chain < %d; chain = chain + 1)" % len(chains))
    emit("                seen[chain][cycle] = scan_out[chain];")
    emit("            clk = 1'b1;")
    emit("            clk_reg = 1'b1;")
    emit("            #%d;" % (PERIOD // 2))
    emit("            clk = 1'b0;")
    emit("            clk_reg = 1'b0;")
    emit("            #%d;" % (PERIOD // 4))
    emit("        end")
    for index, (clock, names) in enumerate(chains):
        emit("        measure_chain(%d, %d);" % (index, len(names)))
    for index, (clock, names) in enumerate(chains):
        for position, name in enumerate(names):
            expected = patterns[index][cycles - 1 - position]
            emit("        check_register(dut.%s.Q, 1'b%d, %d, %d);" % (verilog_name(name), expected, index, position))
    emit("        if (misses > 0)")
    emit("            errors = errors + 1;")
    total = sum(len(names) for _, names in chains)
    emit('        $display("scan_shift: %0d chains, %0d registers, %0d register misses", '
         + "%d, %d, misses);" % (len(chains), total))
    emit("        if (errors == 0)")
    emit('            $display("scan_shift: PASS");')
    emit("        else")
    emit('            $error("scan_shift: FAIL, %0d faults", errors);')
    emit("        $finish;")
    emit("    end")
    emit("")
    emit("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_clock_gate(path):
    # Liberty keeps the integrated clock gate out of the cell models, so it is written here
    text = """module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE;
    input CLK;
    input SCE;
    reg enable_latch;

    always @(CLK or GATE or SCE)
        if (!CLK)
            enable_latch <= GATE | SCE;

    assign GCLK = CLK & enable_latch;

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("testbench")
    parser.add_argument("clock_gate")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    ports = read_ports(arguments.netlist)
    names = {name for _, name, _ in ports}
    for required in HELD_HIGH | CLOCKS | {"scan_in", "scan_out"}:
        if required not in names:
            sys.exit("scan_shift_sim: port %s missing" % required)
    chains = read_chains(arguments.chains)
    write_testbench(arguments.testbench, ports, chains, arguments.seed)
    write_clock_gate(arguments.clock_gate)
    lengths = [len(names) for _, names in chains]
    print("scan_shift_sim: %d chains of %d to %d registers" % (len(chains), min(lengths), max(lengths)))


if __name__ == "__main__":
    main()
