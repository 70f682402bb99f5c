"""scripts/check_lane_port_buffers.py on small netlists: a lone buffer or inverter behind each
straight port passes; a gate, a second load or an assign behind one fails."""
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_lane_port_buffers.py"

TOP = """module dsm_top (tx0_data, tx0_rst_n, s_in);
 output [1:0] tx0_data;
 input tx0_rst_n;
 input s_in;
 wire s_buf;
 BUFx2_ASAP7_75t_L s_port_buffer (.A(s_in), .Y(s_buf));
 dsm_lane u_lane0 (.tx_data({tx0_data[1], tx0_data[0]}), .tx_rst_n(tx0_rst_n), .s(s_buf));
endmodule
"""

LANE_GOOD = """module dsm_lane (tx_data, tx_rst_n, s);
 output [1:0] tx_data;
 input tx_rst_n;
 input s;
 wire q0, q1, r;
 INVx2_ASAP7_75t_R o0 (.A(q0), .Y(tx_data[0]));
 BUFx2_ASAP7_75t_L o1 (.A(q1), .Y(tx_data[1]));
 BUFx2_ASAP7_75t_L tx_rst_n_port_buffer (.A(tx_rst_n), .Y(r));
 NAND2x1_ASAP7_75t_R g (.A(r), .B(s), .Y(q0));
endmodule
"""


def run(tmp_path, lane):
    (tmp_path / "top.v").write_text(TOP)
    (tmp_path / "lane.v").write_text(lane)
    return subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "top.v"), str(tmp_path / "lane.v")],
                          capture_output=True, text=True)


def test_lone_buffers_pass(tmp_path):
    result = run(tmp_path, LANE_GOOD)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "3 top ports run straight to a lane pin" in result.stdout
    assert "LANE_PORT_BUFFERS PASS" in result.stdout


def test_gate_at_input_fails(tmp_path):
    lane = LANE_GOOD.replace("BUFx2_ASAP7_75t_L tx_rst_n_port_buffer (.A(tx_rst_n), .Y(r));",
                             "NAND2x1_ASAP7_75t_R tx_rst_n_gate (.A(tx_rst_n), .B(s), .Y(r));")
    result = run(tmp_path, lane)
    assert result.returncode == 1
    assert "LANE_PORT_BUFFERS FAIL: tx0_rst_n" in result.stdout


def test_second_load_fails(tmp_path):
    lane = LANE_GOOD.replace("NAND2x1_ASAP7_75t_R g (.A(r), .B(s), .Y(q0));",
                             "NAND2x1_ASAP7_75t_R g (.A(r), .B(tx_rst_n), .Y(q0));")
    result = run(tmp_path, lane)
    assert result.returncode == 1
    assert "FAIL: tx0_rst_n" in result.stdout


def test_gate_at_output_fails(tmp_path):
    lane = LANE_GOOD.replace("BUFx2_ASAP7_75t_L o1 (.A(q1), .Y(tx_data[1]));",
                             "NAND2x1_ASAP7_75t_R o1 (.A(q1), .B(s), .Y(tx_data[1]));")
    result = run(tmp_path, lane)
    assert result.returncode == 1
    assert "FAIL: tx0_data[1]" in result.stdout


def test_unreadable_netlist_fails(tmp_path):
    result = run(tmp_path, LANE_GOOD.replace("endmodule", "garbage here;\nendmodule"))
    assert result.returncode != 0
    assert "PASS" not in result.stdout
