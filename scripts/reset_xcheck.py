#!/usr/bin/env python3
import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
WORK = os.path.join("build", "verif", "reset_xcheck")


def run_check(design, folder):
    command = ["make", "--no-print-directory", "-f", "tools/sim.mk", "reset-xcheck",
               "XCHECK_DIR=" + folder, "XCHECK_DESIGN=" + " ".join(design)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [line for line in output.splitlines() if line.strip()]
    passed = result.returncode == 0 and "XCHECK PASS" in lines[-1:]
    return passed, output


def rtl_files():
    return sorted(glob.glob(os.path.join(ROOT, "rtl", "*.v")))


# Remove the reset of s_axi_rresp, so it stays unknown until the first read.
def broken_copy(folder):
    source = os.path.join(ROOT, "rtl", "axil_regs.v")
    text = open(source).read()
    broken, count = re.subn(r"\n( *)s_axi_rresp <= RESP_OKAY;\n", "\n", text, count=1)
    if count != 1:
        sys.exit("reset_xcheck: the read response reset was not found in rtl/axil_regs.v")
    os.makedirs(os.path.join(ROOT, folder), exist_ok=True)
    target = os.path.join(ROOT, folder, "axil_regs.v")
    with open(target, "w") as handle:
        handle.write(broken)
    return [target if path == source else path for path in rtl_files()]


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check of imc_top's control outputs.")
    parser.add_argument("--self-test", action="store_true",
                        help="check a copy of the RTL whose s_axi_rresp has no reset, which must fail")
    parser.add_argument("design", nargs="*", help="design files in place of the RTL, such as a netlist")
    arguments = parser.parse_args()

    if arguments.self_test:
        folder = os.path.join(WORK, "self_test")
        passed, output = run_check(broken_copy(folder), folder)
        print(output, end="")
        if passed or "s_axi_rresp" not in output:
            print("RESET XCHECK SELF-TEST FAIL: the check did not catch the missing s_axi_rresp reset")
            return 1
        print("RESET XCHECK SELF-TEST PASS: the check failed on the missing s_axi_rresp reset, as it should")
        return 0

    design = [os.path.abspath(path) for path in arguments.design] or rtl_files()
    passed, output = run_check(design, WORK)
    print(output, end="")
    print("RESET XCHECK PASS" if passed else "RESET XCHECK FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
