#!/usr/bin/env python3
"""Write a bad copy of the top's netlist for the Gray-bus check: one bit of lane 0's rate_gray passes a delay cell
on its way to its synchronizer's first stage, three delay cells in a row, so that the bus's bits no longer share one
cell sequence and the bit runs later than the others by more than the layout's skew limit. Usage: gray_bad.py NETLIST OUT"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    # the first stage's instance, up to its closing parenthesis, and its D connection
    stage = re.compile(r"(\\g_rate\[0\]\.u_rate_meter\.g_sync\[5\]\.u_sync\.stage1\S*\s+\(.*?\.D\()([^)]+)(\).*?\);)", re.S)
    found = stage.search(text)
    if not found:
        sys.exit("gray_bad: the first stage of lane 0's rate_gray bit 5 was not found")
    net = found.group(2).strip()
    text = text[:found.start()] + found.group(1) + "gray_bad_net" + found.group(3) + text[found.end():]
    cell = (f" wire gray_bad_net, gray_bad_1, gray_bad_2;\n"
            f" sg13g2_dlygate4sd3_1 gray_bad_delay_1 (.A({net} ), .X(gray_bad_1));\n"
            " sg13g2_dlygate4sd3_1 gray_bad_delay_2 (.A(gray_bad_1), .X(gray_bad_2));\n"
            " sg13g2_dlygate4sd3_1 gray_bad_delay_3 (.A(gray_bad_2), .X(gray_bad_net));\nendmodule")
    if text.count("endmodule") != 1:
        sys.exit("gray_bad: the netlist does not hold the top module alone")
    text = text.replace("endmodule", cell)
    open(sys.argv[2], "w").write(text)


if __name__ == "__main__":
    main()
