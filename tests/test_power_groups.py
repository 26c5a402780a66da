import re
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "power_groups.py"

NETLIST = r"""module dce (clk,
    pclk,
    d,
    q);
 input clk;
 input pclk;
 input d;
 output q;

 wire root;
 wire gated;
 wire balanced;
 wire apb;
 wire macro_clock;
 wire held;
 wire data;
 wire state;
 wire q_int;

 sg13g2_buf_16 clkbuf_0_clk (.A(clk),
    .X(root));
 sg13g2_slgcp_1 \u_core.u_gate.u_cell  (.CLK(root),
    .GATE(d),
    .SCE(1'b0),
    .GCLK(gated));
 sg13g2_buf_4 clkbal_core_clk_1 (.A(root),
    .X(balanced));
 sg13g2_buf_8 macro_clock_root (.A(root),
    .X(macro_clock));
 sg13g2_inv_2 clkbuf_0_pclk (.A(pclk),
    .Y(apb));
 sg13g2_sdfrbpq_1 \u_core.state[0]$_DFF_P_  (.CLK(gated),
    .D(held),
    .Q(state));
 sg13g2_sdfrbpq_1 \u_core.state[1]$_DFF_P_  (.CLK(balanced),
    .D(data),
    .Q());
 sg13g2_dfrbpq_1 \u_apb.ready$_DFF_P_  (.CLK(apb),
    .D(d),
    .Q(data));
 sg13g2_dllrq_1 lockup (.GATE_N(apb),
    .D(data),
    .Q());
 RM_IHPSG13_1P_256x64_c2_bm_bist \u_mem.u_macro  (.A_CLK(macro_clock),
    .A_ADDR({data,
    d}),
    .A_DOUT());
 sg13g2_dlygate4sd3_1 hold1 (.A(d),
    .X(held));
 sg13g2_sdfrbpq_1 \u_memory_bist.state[0]$_DFF_PN0_  (.CLK(balanced),
    .D(d),
    .Q());
 sg13g2_sdfrbpq_1 \u_fb_buffer.bist_address[1]$_DFF_PN0_  (.CLK(gated),
    .D(d),
    .Q());
 sg13g2_buf_16 place1 (.A(state),
    .X(q_int));
 sg13g2_antennanp ANTENNA_1 (.A(root));
 assign q = q_int;
endmodule
"""

# instance, cell, total power in uW
POWER = [
    ("clkbuf_0_clk", "sg13g2_buf_16", 1000),
    ("u_core.u_gate.u_cell", "sg13g2_slgcp_1", 40),
    ("clkbal_core_clk_1", "sg13g2_buf_4", 125),
    ("macro_clock_root", "sg13g2_buf_8", 500),
    ("clkbuf_0_pclk", "sg13g2_inv_2", 250),
    ("u_core.state[0]$_DFF_P_", "sg13g2_sdfrbpq_1", 300),
    ("u_core.state[1]$_DFF_P_", "sg13g2_sdfrbpq_1", 300),
    ("u_apb.ready$_DFF_P_", "sg13g2_dfrbpq_1", 200),
    ("lockup", "sg13g2_dllrq_1", 100),
    ("u_mem.u_macro", "RM_IHPSG13_1P_256x64_c2_bm_bist", 2000),
    ("hold1", "sg13g2_dlygate4sd3_1", 30),
    ("u_memory_bist.state[0]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 70),
    ("u_fb_buffer.bist_address[1]$_DFF_PN0_", "sg13g2_sdfrbpq_1", 50),
    ("place1", "sg13g2_buf_16", 600),
    ("ANTENNA_1", "sg13g2_antennanp", 0),
    ("DECAP_0", "sg13g2_decap_4", 5),
    ("FILLER_0", "sg13g2_fill_1", 0),
]

EXPECTED = {
    "clock-tree buffers": (3, 1.750),
    "balancing buffers": (1, 0.125),
    "registers": (4, 0.900),
    "macros": (1, 2.000),
    "hold cells": (1, 0.030),
    "memory test, named cells": (2, 0.120),
    "clock gates": (1, 0.040),
    "decap": (1, 0.005),
    "fill": (1, 0.000),
    "other logic": (2, 0.600),
    "total": (17, 5.570),
}


def table_text(power, scale=1.0):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for instance, cell, microwatts in power:
        total = microwatts * scale * 1e-6
        lines.append(f"{instance}\t{cell}\t{total * 0.5!r}\t{total * 0.25!r}\t{total * 0.25!r}\t{total!r}")
    return "\n".join(lines) + "\n"


def write_case(folder, power=POWER, scale=1.0):
    table = folder / "instances.tsv"
    netlist = folder / "final.v"
    table.write_text(table_text(power, scale))
    netlist.write_text(NETLIST)
    return table, netlist


def run(*arguments):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)


def rows(output):
    found = {}
    for line in output.splitlines()[1:]:
        match = re.match(r"(\S.*?)\s+(\d+)\s+(-?\d+\.\d{3})\s", line)
        assert match, line
        found[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    return found


def test_groups_of_synthetic_block(tmp_path):
    table, netlist = write_case(tmp_path)
    result = run(table, netlist, "--expect-total", "5.570")
    assert result.returncode == 0, result.stderr
    found = rows(result.stdout)
    assert found == EXPECTED
    assert round(sum(mw for label, (_, mw) in found.items() if label != "total"), 3) == found["total"][1]


def test_before_and_after(tmp_path):
    (tmp_path / "before").mkdir()
    (tmp_path / "after").mkdir()
    old_table, old_netlist = write_case(tmp_path / "before", scale=2.0)
    table, netlist = write_case(tmp_path / "after")
    result = run(table, netlist, "--before", old_table, "--before-netlist", old_netlist)
    assert result.returncode == 0, result.stderr
    lines = {line.split("  ")[0]: line.split() for line in result.stdout.splitlines()[1:]}
    assert lines["clock-tree buffers"][-3:] == ["3.500", "1.750", "-1.750"]
    assert lines["total"][-3:] == ["11.140", "5.570", "-5.570"]


def test_truncated_table_fails(tmp_path):
    table, netlist = write_case(tmp_path)
    text = table.read_text()
    table.write_text(text[: len(text) * 3 // 5])
    result = run(table, netlist)
    assert result.returncode == 1
    assert "cut short" in result.stderr


def test_table_cut_at_a_line_fails(tmp_path):
    table, netlist = write_case(tmp_path)
    lines = table.read_text().splitlines(True)
    table.write_text("".join(lines[:8]))
    result = run(table, netlist)
    assert result.returncode == 1
    assert "is not in the power table" in result.stderr


def test_corrupted_number_fails(tmp_path):
    table, netlist = write_case(tmp_path)
    table.write_text(table.read_text().replace("\t0.0005\n", "\t0.0005x\n"))
    result = run(table, netlist)
    assert result.returncode == 1
    assert "not a number" in result.stderr


def test_missing_column_fails(tmp_path):
    table, netlist = write_case(tmp_path)
    lines = [line.rsplit("\t", 1)[0] for line in table.read_text().splitlines()]
    table.write_text("\n".join(lines) + "\n")
    result = run(table, netlist)
    assert result.returncode == 1
    assert "no column total_w" in result.stderr


def test_missing_file_fails(tmp_path):
    table, netlist = write_case(tmp_path)
    result = run(tmp_path / "absent.tsv", netlist)
    assert result.returncode == 1
    assert "absent.tsv" in result.stderr


def test_instance_missing_from_table_fails(tmp_path):
    table, netlist = write_case(tmp_path, power=[row for row in POWER if row[0] != "hold1"])
    result = run(table, netlist)
    assert result.returncode == 1
    assert "hold1" in result.stderr


def test_total_mismatch_fails(tmp_path):
    table, netlist = write_case(tmp_path)
    result = run(table, netlist, "--expect-total", "5.590")
    assert result.returncode == 1
    assert "5.570 mW" in result.stderr
