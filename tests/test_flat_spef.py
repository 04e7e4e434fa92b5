import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
JOIN = ROOT / "verify" / "flat_spef.py"

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "{design}"
*PROGRAM "OpenROAD"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY
"""

TOP_NETLIST = """module vfb_top (clk, data_in);
 input clk;
 input data_in;
 sg13g2_buf_1 \\u_seq/drive  (.A(data_in), .X(\\u_seq/pixel ));
""" + "".join(f" sg13g2_buf_1 filler{index} (.A(clk), .X(open{index}));\n" for index in range(1000)) + "".join(
    f" vfb_subaperture u_subaperture{index} (.pixel(\\u_seq/pixel ), .clk(clk));\n" for index in range(4)) + """endmodule
"""

PARTITION_NETLIST = """module vfb_subaperture (pixel, clk);
 input pixel;
 input clk;
 sg13g2_dfrbpq_1 pixel_q (.D(pixel), .CLK(clk));
""" + "".join(f" sg13g2_buf_1 filler{index} (.A(clk), .X(open{index}));\n" for index in range(1000)) + """endmodule
"""

TOP_SPEF = HEADER.format(design="vfb_top") + """
*NAME_MAP
*1 u_seq/pixel
*2 u_seq/drive
*3 u_subaperture0
*4 u_subaperture1
*5 u_subaperture2
*6 u_subaperture3
*7 ANTENNA_1
*8 data_in

*PORTS
data_in I

*D_NET *1 0.01
*CONN
*I *2:X O *D sg13g2_buf_1
*I *7:A I *D sg13g2_antennanp
*I *3:pixel I *D vfb_subaperture
*I *4:pixel I *D vfb_subaperture
*I *5:pixel I *D vfb_subaperture
*I *6:pixel I *D vfb_subaperture
*CAP
1 *2:X 0.001
2 *1:4 0.002
3 *1:4 *8:3 0.0005
4 *3:pixel 0.001
*RES
1 *2:X *1:4 10
2 *1:4 *7:A 5
3 *7:A *3:pixel 5
4 *7:A *4:pixel 5
5 *7:A *5:pixel 5
6 *7:A *6:pixel 5
*END

*D_NET *8 0.001
*CONN
*P data_in I
*I *2:A I *D sg13g2_buf_1
*CAP
1 data_in 0.001
*RES
1 data_in *2:A 1
*END
"""

PARTITION_SPEF = HEADER.format(design="vfb_subaperture") + """
*NAME_MAP
*1 pixel
*2 pixel_q
*3 clk

*PORTS
pixel I
clk I

*D_NET *1 0.003
*CONN
*P pixel I
*I *2:D I *D sg13g2_dfrbpq_1
*CAP
1 pixel 0.001
2 *1:2 0.001
3 *1:2 *3:1 0.001
*RES
1 pixel *1:2 20
2 *1:2 *2:D 20
*END

*D_NET *3 0.001
*CONN
*P clk I
*I *2:CLK I *D sg13g2_dfrbpq_1
*CAP
1 *3:1 0.001
*RES
1 clk *3:1 1
2 *3:1 *2:CLK 1
*END
"""

LIBERTY = """library (cells) {
  capacitive_load_unit (1, pf);
  cell (sg13g2_antennanp) {
    pin (A) {
      capacitance : 0.0011;
    }
  }
}
"""


def run(tmp_path, top_netlist=TOP_NETLIST, omit=()):
    files = dict(top_netlist=top_netlist, partition_netlist=PARTITION_NETLIST, top_spef=TOP_SPEF,
                 partition_spef=PARTITION_SPEF, liberty=LIBERTY)
    for name, text in files.items():
        (tmp_path / name).write_text(text)
    out = tmp_path / "joined.spef"
    command = [sys.executable, str(JOIN), "--out", str(out)]
    for name in files:
        command += [f"--{name.replace('_', '-')}", str(tmp_path / name)]
    for net in omit:
        command += ["--omit", net]
    process = subprocess.run(command, capture_output=True, text=True)
    return process, out


def net_block(text, label):
    start = text.index(f"*D_NET {label} ")
    return text[start:text.index("*END", start)]


def test_boundary_net_is_one_network(tmp_path):
    process, out = run(tmp_path)
    assert process.returncode == 0, process.stderr
    text = out.read_text()
    block = net_block(text, "*1")

    # partition pins and the missing diode become nodes, the flops inside are connections
    assert ":pixel " not in block and "*7:A" not in block
    for number in range(4):
        assert f"*{8 + number * 3 + 2}:D I" in block
        assert f"*1:{(number + 1) * 1_000_000 + 999_999}" in block
    assert "*1:900000 0.0011" in block
    assert "*1:1999999 *1:1000002 20" in block
    assert "*10 u_subaperture0/pixel_q" in text
    assert "*1 u_seq\\/pixel" in text

    # coupling goes to ground on the net's own node only
    assert "*8:3" not in block and "*3:1" not in block
    assert block.count("*1:1000002 0.001") == 2


def test_left_out_net(tmp_path):
    process, out = run(tmp_path, omit=["u_seq/pixel"])
    assert process.returncode == 0, process.stderr
    text = out.read_text()
    assert "*D_NET *1 " not in text
    assert "*D_NET *9 " not in text
    assert "*D_NET *11 " in text
    assert "*D_NET *8 " in text


def test_partition_instance_missing_from_netlist(tmp_path):
    process, out = run(tmp_path, top_netlist=TOP_NETLIST.replace("u_subaperture3 (", "u_other3 ("))
    assert process.returncode == 1
    assert "no instance u_subaperture3" in process.stderr
    assert not out.exists()


def test_unknown_net_to_leave_out(tmp_path):
    process, _ = run(tmp_path, omit=["u_seq/unknown"])
    assert process.returncode == 1
    assert "not found" in process.stderr
