"""Deliberate test bugs: each damages one built file so that a project check must fail on it."""
import argparse
import os
import re
import sys
from decimal import Decimal

ENGINE = os.path.join("build", "ktp_engine")
TOP = os.path.join("build", "ktp_top")


class PlantError(Exception):
    pass


# FILE EDITS
# Every edit goes to a new file that then replaces the old one, so that a built file
# shared by a hard link is never written through.
def rewrite(path, edit):
    with open(path) as handle:
        text = handle.read()
    changed = edit(text)
    if changed == text:
        raise PlantError(f"{path}: nothing changed")
    temporary = f"{path}.planting"
    with open(temporary, "w") as handle:
        handle.write(changed)
    os.replace(temporary, path)
    print(f"planted in {path}")


def replace_once(text, pattern, replacement, what, flags=0):
    changed, count = re.subn(pattern, replacement, text, flags=re.M | flags)
    if count != 1:
        raise PlantError(f"{what}: {count} matches, not 1")
    return changed


def instance_pin(path, instance, pin, value):
    """Connect one pin of one cell instance of a Verilog netlist to a new net or constant."""
    def edit(text):
        start = re.search(rf"^[ \t]*\w+[ \t]+{re.escape(instance)}\s*\(", text, re.M)
        if not start:
            raise PlantError(f"{path}: no instance {instance}")
        end = text.index(";", start.end())
        statement = text[start.start():end]
        statement = replace_once(statement, rf"\.{pin}\([^)]*\)", f".{pin}({value})", f"{instance}.{pin}")
        return text[:start.start()] + statement + text[end:]
    rewrite(path, edit)


# FAULTS
def unreset_pslverr():
    # The error flag only loads on an APB access, so without its reset it stays
    # unknown from the end of reset until the first access completes.
    instance_pin(os.path.join(TOP, "place.v"), r"\u_apb.apb_pslverr$_DFFE_PP0P_ ", "RESET_B", "1'b1")


def cut_chain():
    instance_pin(os.path.join(TOP, "place.v"), r"\u_apb.apb_pready$_DFF_PP0_ ", "SCD", "1'b0")


def stuck_scan_enable():
    # The chain still traces, so only the shift simulation can see that this flop
    # loads its functional input.
    instance_pin(os.path.join(TOP, "place.v"), r"\u_apb.apb_pready$_DFF_PP0_ ", "SCE", "1'b0")


def hold_cells():
    # 2,500 delay cells of 16.3 um2 take the engine from about 1% to over 9%.
    count = 2500
    cells = "".join(f"    - hold{90000 + index} sg13g2_dlygate4sd3_1 + SOURCE TIMING ;\n" for index in range(count))

    def edit(text):
        match = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        if not match:
            raise PlantError("no COMPONENTS section")
        text = replace_once(text, r"^COMPONENTS \d+ ;", f"COMPONENTS {int(match.group(1)) + count} ;", "COMPONENTS")
        return replace_once(text, r"^END COMPONENTS", cells + "END COMPONENTS", "END COMPONENTS")
    rewrite(os.path.join(ENGINE, "route.def"), edit)


def turned_engine():
    rewrite(os.path.join(TOP, "place.def"), lambda text: replace_once(
        text, r"^(\s*- u_engine1 ktp_engine \+ FIXED \( \d+ \d+ \)) FN ;", r"\1 E ;", "u_engine1"))


def mirrored_bank():
    rewrite(os.path.join(ENGINE, "place.def"), lambda text: replace_once(
        text, r"^(\s*- u_bank1\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FN ;", "u_bank1.u_macro"))


def bare_clock_net():
    def edit(text):
        names = re.findall(r"^\*(\d+) clk$", text, re.M)
        if len(names) != 1:
            raise PlantError(f"{len(names)} name map entries for clk")
        return replace_once(text, rf"^\*D_NET \*{names[0]} .*?^\*END\n", "", "parasitics of clk", re.S)
    rewrite(os.path.join(TOP, "final_slow.spef"), edit)


def moved_spare():
    # One site (0.48 um) east in the top's final layout, a move that a metal-only ECO
    # cannot make.
    rewrite(os.path.join(TOP, "final.def"), lambda text: replace_once(
        text, r"^(\s*- spare_07_nand1 sg13g2_nand2_1 \+ FIXED \( )(\d+)( \d+ \) \S+ ;)",
        lambda match: f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}", "spare_07_nand1"))


def moved_pin():
    # One Metal4 track (0.48 um) west along the north edge, into the free track
    # beside the next pin stack.
    def shift(match):
        left, right = (Decimal(value) - Decimal("0.48") for value in (match.group(2), match.group(4)))
        return f"{match.group(1)}{left:f}{match.group(3)}{right:f}{match.group(5)}"

    def edit(text):
        block = re.search(r"^  PIN apb_pready\n.*?^  END apb_pready\n", text, re.M | re.S)
        if not block:
            raise PlantError("no pin apb_pready")
        moved = replace_once(block.group(0), r"^(\s*RECT\s+)(\S+)( \S+ )(\S+)( \S+ ;)", shift, "apb_pready RECT")
        return text[:block.start()] + moved + text[block.end():]
    rewrite(os.path.join(TOP, "views", "ktp_top.lef"), edit)


FAULTS = {
    "unreset-pslverr": unreset_pslverr,
    "cut-chain": cut_chain,
    "stuck-scan-enable": stuck_scan_enable,
    "hold-cells": hold_cells,
    "turned-engine": turned_engine,
    "mirrored-bank": mirrored_bank,
    "bare-clock-net": bare_clock_net,
    "moved-spare": moved_spare,
    "moved-pin": moved_pin,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", default="", help="the speed grade whose build to damage, such as 130")
    parser.add_argument("fault", choices=sorted(FAULTS))
    args = parser.parse_args()
    if args.grade:
        global ENGINE, TOP
        ENGINE = os.path.join("build", f"ktp_engine_{args.grade}")
        TOP = os.path.join("build", f"ktp_top_{args.grade}")
    try:
        FAULTS[args.fault]()
    except (OSError, ValueError, PlantError) as error:
        print(f"not planted: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
