"""Writes the design JSON of the sky130 reference build from the IHP SG13G2 one."""

import json
import sys

CORE_PERIOD_NS = 11.765
MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]


def main(source, target):
    with open(source) as file:
        design = json.load(file)
    design["files"] = [name.replace("rtl/kit/ihp/", "rtl/kit/sky130/") for name in design["files"]]
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = CORE_PERIOD_NS
            clock["target_ns"] = CORE_PERIOD_NS
    design["macros"] = MACROS
    design["platform"] = "sky130hd"
    design["flow"] = {"config": "flow/sky130/config.mk", "sdc": ["constraints/memc_sky130.sdc"]}
    with open(target, "w") as file:
        file.write(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
