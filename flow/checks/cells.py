"""Kit cell roles and simulation models"""

import re
from pathlib import Path

FLAVOR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MODULE = re.compile(r"\b(\w+)_ASAP7_75t_R\b")

# kit model files, without the flow's own flop rewrites
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]


def base(cell):
    return FLAVOR.sub("", cell)


def is_kit_cell(cell):
    return bool(FLAVOR.search(cell))


def is_scan_flop(cell):
    return is_kit_cell(cell) and base(cell).startswith("SDF")


def scan_role(cell, pin):
    if not is_kit_cell(cell):
        return None
    name = base(cell)
    if name.startswith("SDF") and pin == "SI":
        return "si"
    if pin == "A" and (name.startswith("BUF") or name.startswith("HB")):
        return "buffer"
    if pin == "A" and (name.startswith("INV") or name.startswith("CKINV")):
        return "inverter"
    return None


def scan_output(cell):
    """The output that a scan flop shifts out of, and whether it inverts."""
    return ("QN", 1) if base(cell).startswith("SDF") else ("Q", 0)


def simulation_models(kit, folder):
    """Kit models for the R cells in place, and renamed copies for L and SL at run time."""
    folder.mkdir(parents=True, exist_ok=True)
    files = []
    for name in MODEL_FILES:
        source = kit / name
        if not source.is_file():
            raise ValueError(f"missing kit model {source}")
        files.append(str(source))
    for flavor in ("L", "SL"):
        for name in MODEL_FILES:
            text = (kit / name).read_text(errors="replace")
            copy = folder / name.replace("_RVT_", f"_{flavor}VT_").replace("empty", f"empty_{flavor}")
            copy.write_text(MODULE.sub(lambda m: f"{m.group(1)}_ASAP7_75t_{flavor}", text))
            files.append(str(copy))
    return files
