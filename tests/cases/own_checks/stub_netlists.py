#!/usr/bin/env python3
"""Writes small gate-level stand-ins of both levels, with the real ports and scan chains, their stitching
reports and placeholder parasitics, into a folder for the tests of the own checks."""

import pathlib
import sys

HEADER = "// Written by tests/cases/own_checks/stub_netlists.py\n"
CORE_CHAIN = 3  # scan flops in each of a partition's two chains
TOP_CHAIN = 2   # head and tail flop of every top chain


def flop(name, clock, data, reset, out, scan_in=None, scan_enable=None):
    if scan_in is None:
        return f"  sg13g2_dfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B({reset}), .Q({out}));\n"
    return (f"  sg13g2_sdfrbpq_1 {name} (.CLK({clock}), .D({data}), .RESET_B({reset}), .SCD({scan_in}), "
            f".SCE({scan_enable}), .Q({out}));\n")


def core(broken=False):
    text = HEADER + """module ldpc_core (core_clk, core_rst_n, ld_valid, ld_ready, ld_data, ld_last, rs_valid, rs_ready, rs_data,
  rs_last, test_mode, scan_en, scan_in, scan_out, bist_start, bist_range, bist_inject, bist_done, bist_fail);
  input core_clk, core_rst_n, ld_valid, ld_last, rs_ready, test_mode, scan_en, bist_start, bist_inject;
  input [31:0] ld_data;
  input [11:0] bist_range;
  input [1:0] scan_in;
  output ld_ready, rs_valid, rs_last, bist_done, bist_fail;
  output [31:0] rs_data;
  output [1:0] scan_out;
  wire low;
  sg13g2_tielo tie (.L_LO(low));
  assign rs_data = 32'b0;
  assign rs_last = low;
  assign bist_done = low;
  assign bist_fail = low;
"""
    text += flop("ready_reg", "core_clk", "ld_valid", "core_rst_n", "ld_ready")
    text += flop("valid_reg", "core_clk", "rs_ready", "core_rst_n", "rs_valid")
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        for bit in range(CORE_CHAIN):
            out = f"scan_out[{chain}]" if bit == CORE_CHAIN - 1 else f"chain{chain}_{bit}"
            source = "low" if broken and chain == 1 and bit == 1 else previous
            text += f"  wire {out};\n" if not out.startswith("scan_out") else ""
            text += flop(f"chain{chain}_reg{bit}", "core_clk", "ld_valid", "core_rst_n", out, source, "scan_en")
            previous = out
    return text + "endmodule\n"


def top(unknown_output=False, late_partitions=False, tap_reset=False):
    text = HEADER + """module seashore_ldpc (core_clk, link_clk, tck, core_rst_n, link_rst_n, trst_n, in_valid, in_last, in_data,
  in_ready, out_valid, out_last, out_abort, out_data, out_ready, tms, tdi, tdo, test_mode, scan_en, scan_in, scan_out);
  input core_clk, link_clk, tck, core_rst_n, link_rst_n, trst_n, in_valid, in_last, out_ready, tms, tdi, test_mode, scan_en;
  input [63:0] in_data;
  input [9:0] scan_in;
  output in_ready, out_valid, out_last, out_abort, tdo;
  output [63:0] out_data;
  output [9:0] scan_out;
  wire low, high, core_clock, link_clock, head_clock;
  sg13g2_tielo tie_low (.L_LO(low));
  sg13g2_tiehi tie_high (.L_HI(high));
  assign out_data = 64'b0;
  sg13g2_mux2_1 core_clock_mux (.A0(core_clk), .A1(tck), .S(test_mode), .X(core_clock));
  sg13g2_mux2_1 link_clock_mux (.A0(link_clk), .A1(tck), .S(test_mode), .X(link_clock));
  wire in_valid_late, out_ready_half, out_ready_late, tdi_late;
  sg13g2_dlygate4sd3_1 in_valid_delay (.A(in_valid), .X(in_valid_late));
  sg13g2_dlygate4sd3_1 out_ready_delay0 (.A(out_ready), .X(out_ready_half));
  sg13g2_dlygate4sd3_1 out_ready_delay1 (.A(out_ready_half), .X(out_ready_late));
  sg13g2_dlygate4sd3_1 tdi_delay (.A(tdi), .X(tdi_late));
  wire scan_en_half, scan_en_late, core_rst_half, core_rst_late;
  sg13g2_dlygate4sd3_1 scan_en_delay0 (.A(scan_en), .X(scan_en_half));
  sg13g2_dlygate4sd3_1 scan_en_delay1 (.A(scan_en_half), .X(scan_en_late));
  sg13g2_dlygate4sd3_1 core_rst_delay0 (.A(core_rst_n), .X(core_rst_half));
  sg13g2_dlygate4sd3_1 core_rst_delay1 (.A(core_rst_half), .X(core_rst_late));
"""
    text += flop("in_ready_reg", "link_clock", "in_valid_late", "link_rst_n", "in_ready")
    text += flop("out_valid_reg", "link_clock", "out_ready_late", "link_rst_n", "out_valid")
    text += flop("out_last_reg", "link_clock", "out_ready_late", "link_rst_n", "out_last")
    # A flop that only holds itself, with no reset, stays unknown.
    if unknown_output:
        text += flop("out_abort_reg", "link_clock", "out_abort", "high", "out_abort")
    else:
        text += flop("out_abort_reg", "link_clock", "out_ready_late", "link_rst_n", "out_abort")
    text += "  wire tdo_q;\n"
    text += flop("tdo_reg", "tck", "tdi_late", "trst_n", "tdo_q")
    text += "  sg13g2_dlygate4sd3_1 tdo_delay (.A(tdo_q), .X(tdo));\n"
    text += "  wire status;\n"
    text += flop("status_reg", "core_clock", "in_valid_late", "core_rst_late", "status")
    # Delay cells on the partitions' clock put their registers far behind the top's.
    partition_clock = "core_clock"
    if late_partitions:
        text += "  wire partition_clock_half, partition_clock;\n"
        text += "  sg13g2_dlygate4sd3_1 partition_clock_delay0 (.A(core_clock), .X(partition_clock_half));\n"
        text += "  sg13g2_dlygate4sd3_1 partition_clock_delay1 (.A(partition_clock_half), .X(partition_clock));\n"
        partition_clock = "partition_clock"
    for number in range(4):
        text += f"  wire [1:0] core{number}_scan_in, core{number}_scan_out;\n"
        text += f"  wire core{number}_ready, core{number}_valid;\n"
        text += (f"  ldpc_core u_core{number} (.core_clk({partition_clock}), .core_rst_n(core_rst_late), .ld_valid(in_valid_late), "
                 f".ld_ready(core{number}_ready), .ld_data(in_data[31:0]), .ld_last(in_last), .rs_valid(core{number}_valid), "
                 f".rs_ready(out_ready_late), .rs_data(), .rs_last(), .test_mode(test_mode), .scan_en(scan_en_late), "
                 f".scan_in(core{number}_scan_in), .scan_out(core{number}_scan_out), .bist_start(low), .bist_range(12'b0), "
                 f".bist_inject(low), .bist_done(), .bist_fail());\n")
    # As in the stitched top, the chain ends may take the TAP's synchronized reset, which test mode does not bypass.
    chain_reset = "core_rst_n"
    if tap_reset:
        text += "  wire tap_meta, tap_released;\n"
        text += flop("tap_meta_reg", "tck", "high", "trst_n", "tap_meta")
        text += flop("tap_released_reg", "tck", "tap_meta", "trst_n", "tap_released")
        chain_reset = "tap_released"
    for chain in range(10):
        head = f"head{chain}"
        text += f"  wire {head};\n"
        text += flop(f"scan_head{chain}", "tck", head, chain_reset, head, f"scan_in[{chain}]", "scan_en")
        before_tail = head
        if chain < 8:
            partition, partition_chain = divmod(chain, 2)
            text += (f"  sg13g2_dlygate4sd3_1 scan_delay{chain} (.A({head}), "
                     f".X(core{partition}_scan_in[{partition_chain}]));\n")
            before_tail = f"core{partition}_scan_out[{partition_chain}]"
        text += f"  wire tail{chain};\n"
        text += flop(f"scan_tail{chain}", "tck", f"tail{chain}", chain_reset, f"tail{chain}", before_tail, "scan_en")
        text += f"  sg13g2_dlygate4sd3_1 scan_out_delay{chain} (.A(tail{chain}), .X(scan_out[{chain}]));\n"
    return text + "endmodule\n"


def stitch_log(level):
    if level == "core":
        return "Written by tests/cases/own_checks/stub_netlists.py\n" + "".join(f"[INFO FLW-0904] Scan chain {chain}: {CORE_CHAIN} flops\n" for chain in range(2))
    lines = ["Written by tests/cases/own_checks/stub_netlists.py\n"]
    for chain in range(10):
        if chain < 8:
            lines.append(f"[INFO FLW-0904] Scan chain {chain}: 2 flops at the top (u_core{chain // 2} chain {chain % 2})\n")
        else:
            lines.append(f"[INFO FLW-0904] Scan chain {chain}: {TOP_CHAIN} flops at the top ({TOP_CHAIN} tck)\n")
    return "".join(lines)


def parasitics(design):
    """A parasitics file with one small net, which the timer reads as it reads an extracted one."""
    return (f'*SPEF "IEEE 1481-1998"\n*DESIGN "{design}"\n*DATE ""\n*VENDOR ""\n*PROGRAM ""\n*VERSION ""\n'
            '*DESIGN_FLOW ""\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n'
            '*L_UNIT 1 HENRY\n\n*D_NET core_clk 0.002\n*CONN\n*P core_clk I\n*END\n')


def main():
    folder = pathlib.Path(sys.argv[1])
    files = {
        "stub_core.v": core(),
        "stub_core_broken.v": core(broken=True),
        "stub_top.v": top(),
        "stub_top_unknown_output.v": top(unknown_output=True),
        "stub_top_late_partitions.v": top(late_partitions=True),
        "stub_top_tap_reset.v": top(tap_reset=True),
        "stub_core_stitch.log": stitch_log("core"),
        "stub_top_stitch.log": stitch_log("top"),
    }
    for level, design in (("top", "seashore_ldpc"), ("core", "ldpc_core")):
        for corner in ("slow", "fast"):
            files[f"{level}/parasitics/{corner}.spef"] = parasitics(design)
    for name, text in files.items():
        (folder / name).parent.mkdir(parents=True, exist_ok=True)
        (folder / name).write_text(text)


if __name__ == "__main__":
    main()
