import argparse
import sys
from pathlib import Path

# A mutation lists the modules it changes, each with pairs of exact text, old
# and new, and renames each module with the suffix _mutant. Every old text
# must occur exactly once, so that an edit of the RTL stops the check instead
# of proving a stale mutant.

# The mutant bank's lanes are mirrors of the written bank's lanes, which the
# miters tie together (see mac_lane_mirror.v).
MIRROR_LANES = [
    ("    ddc_mac_lane u_lane_i (", "    mac_lane_mirror u_lane_i ("),
    ("    ddc_mac_lane u_lane_q (", "    mac_lane_mirror u_lane_q ("),
]


def unreset(register, source):
    return [
        ("rtl/ddc_mac_lane.sv", "ddc_mac_lane", [
            (f"      {register} <= 1'b0;\n", ""),
            (f"      {register} <= {source};\n", ""),
            ("  // accumulate\n",
             f"  always_ff @(posedge clk) begin\n    {register} <= {source};\n  end\n\n  // accumulate\n"),
        ]),
    ]


def held_input(stage):
    return [
        ("rtl/ddc_fir_bank.sv", "ddc_fir_bank", [
            (f"assign accept{stage} = arrive{stage} & (~hold{stage}_pending | write{stage}) &",
             f"assign accept{stage} = arrive{stage} & (~hold{stage}_pending | write{stage} | (b == 1)) &"),
        ] + MIRROR_LANES),
    ]


def dropped_input(stage):
    return [
        ("rtl/ddc_fir_bank.sv", "ddc_fir_bank", [
            (f"(arrive{stage} & ~accept{stage})", f"(arrive{stage} & ~(accept{stage} | (b == 1)))"),
        ] + MIRROR_LANES),
    ]


def wrapper_pin(old, new):
    return [("rtl/ddc_sram_256x32.sv", "ddc_sram_256x32", [(old, new)])]


def coefficient_pin(old, new, instances=("u_coef0",)):
    return wrapper_pin(old, new) + [
        ("rtl/ddc_fir_bank.sv", "ddc_fir_bank", MIRROR_LANES),
        ("tests/formal/coef_path.sv", "coef_path", [
            (f"  ddc_sram_256x32 {instance} (", f"  ddc_sram_256x32_mutant {instance} (")
            for instance in instances
        ] + [
            ("  ddc_fir_bank u_bank (", "  ddc_fir_bank_mutant u_bank ("),
        ]),
    ]


MUTATIONS = {
    "sum_first_unreset": unreset("sum_first", "product_first"),
    "sum_valid_unreset": unreset("sum_valid", "product_valid"),
    "accept2_write2_stuck": held_input(2),
    "accept1_write1_stuck": held_input(1),
    "drop_accept2_stuck": dropped_input(2),
    "drop_accept1_stuck": dropped_input(1),
    "coef0_not_we_stuck1": coefficient_pin("    .A_REN      (en & ~we),", "    .A_REN      (en),"),
    "coef0_not_we_inverted": coefficient_pin("    .A_REN      (en & ~we),", "    .A_REN      (en & we),"),
    "coef1_not_we_stuck1": coefficient_pin(
        "    .A_REN      (en & ~we),", "    .A_REN      (en),", ("u_coef1",)),
    "coef1_not_we_inverted": coefficient_pin(
        "    .A_REN      (en & ~we),", "    .A_REN      (en & we),", ("u_coef1",)),
    "coef_both_not_we_stuck1": coefficient_pin(
        "    .A_REN      (en & ~we),", "    .A_REN      (en),", ("u_coef0", "u_coef1")),
    "coef_both_not_we_inverted": coefficient_pin(
        "    .A_REN      (en & ~we),", "    .A_REN      (en & we),", ("u_coef0", "u_coef1")),
    "wrapper_not_we_stuck1": wrapper_pin("    .A_REN      (en & ~we),", "    .A_REN      (en),"),
    "wrapper_not_we_inverted": wrapper_pin("    .A_REN      (en & ~we),", "    .A_REN      (en & we),"),
}


def mutate(name, path, module, edits):
    text = Path(path).read_text()
    for old, new in edits + [(f"module {module} ", f"module {module}_mutant ")]:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate: {name}: {old.strip()!r} occurs {count} times in {path}")
        text = text.replace(old, new)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutation", choices=sorted(MUTATIONS))
    parser.add_argument("output")
    args = parser.parse_args()

    text = "\n".join(mutate(args.mutation, *module) for module in MUTATIONS[args.mutation])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()
