import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "flow", "spef_merge.py")

HEADER = """*SPEF "ieee 1481-1999"
*DESIGN "top"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 {time}
*C_UNIT 1 {cap}
*R_UNIT 1 {res}
*L_UNIT 1 HENRY
"""

ROUTED = HEADER.format(time="NS", cap="PF", res="OHM") + """
*NAME_MAP
*1 kept
*2 split
*3 u_a
*4 u_b

*PORTS

*D_NET *1 0.002
*CONN
*I *3:Y O *D BUFx2
*I *4:A I *D BUFx2
*CAP
1 *1:1 0.002
*RES
1 *3:Y *1:1 10
2 *1:1 *4:A 20
*END

*D_NET *2 0.004
*CONN
*I *4:Y O *D BUFx2
*CAP
1 *2:1 0.004
*RES
1 *4:Y *2:1 30
*END
"""

ESTIMATE = HEADER.format(time="PS", cap="FF", res="KOHM") + """
*PORTS

*D_NET split 3
*CONN
*I u_b:Y O *D BUFx2
*I wire1:A I *D BUFx2
*CAP
1 split:0 3
*RES
1 u_b:Y split:0 0.5
2 split:0 wire1:A 0.25
*END

*D_NET new 1.5
*CONN
*I wire1:Y O *D BUFx2
*CAP
1 new:0 1.5
*RES
1 wire1:Y new:0 2
*END
"""


class SpefMergeTest(unittest.TestCase):
    def merge(self, nets, routed=ROUTED, estimate=ESTIMATE):
        folder = tempfile.mkdtemp()
        paths = {}
        for name, text in (("routed", routed), ("estimate", estimate), ("nets", "\n".join(nets) + "\n")):
            paths[name] = os.path.join(folder, name)
            with open(paths[name], "w") as handle:
                handle.write(text)
        out = os.path.join(folder, "out.spef")
        result = subprocess.run([sys.executable, SCRIPT, paths["routed"], paths["estimate"], paths["nets"], out],
                                capture_output=True, text=True)
        text = open(out).read() if os.path.exists(out) else ""
        return result, text

    def test_estimated_nets_replace_routed_ones(self):
        result, text = self.merge(["split", "new"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("*D_NET *1 0.002", text)
        self.assertNotIn("*D_NET *2 ", text)
        self.assertIn("*D_NET split 0.003", text)
        self.assertIn("1 u_b:Y split:0 500", text)
        self.assertIn("*D_NET new 0.0015", text)
        self.assertIn("1 new:0 0.0015", text)
        self.assertIn("1 wire1:Y new:0 2000", text)
        self.assertIn("*1 kept", text)

    def test_net_without_estimate_fails(self):
        result, _ = self.merge(["split", "absent"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("no estimate for absent", result.stdout)

    def test_header_without_units_fails(self):
        result, _ = self.merge(["split"], estimate=ESTIMATE.replace("*C_UNIT 1 FF\n", ""))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no C_UNIT", result.stderr)


if __name__ == "__main__":
    unittest.main()
