"""Cell and macro models for simulating the netlists of cgp_top and cgp_quadrant."""

import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SEQ_RVT_TT_220101.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeregfile_128x64"]


def kit_model_dir():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    return os.path.join(platform, "verilog", "stdcell")


def write_cell_models(work):
    """Writes the kit's cell models under the names of the LVT and SLVT cells.

    The kit ships behavioural models of the RVT cells only, and the three
    threshold flavours share their logic. The SLVT copy gets its own names for
    the shared primitives and their include guards, so both copies can be read
    together. Returns the two files, or None with a message when a model is
    missing.
    """
    source_dir = kit_model_dir()
    text = []
    for name in KIT_MODELS:
        path = os.path.join(source_dir, name)
        if not os.path.isfile(path):
            print("cell models: no file %s" % path)
            return None
        with open(path) as stream:
            text.append(stream.read())
    text = "\n".join(text)
    if not re.search(r"\bmodule SDFHx1_ASAP7_75t_R\b", text):
        print("cell models: no scan flop in %s" % source_dir)
        return None

    outputs = []
    for flavour in ("L", "SL"):
        renamed = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, text)
        if flavour != "L":
            renamed = renamed.replace("altos_", "altos_%s_" % flavour.lower())
        output = os.path.join(work, "cells_%s.v" % flavour)
        with open(output, "w") as stream:
            stream.write(renamed)
        outputs.append(output)
    return outputs


def macro_models():
    return [os.path.join(ROOT, "tb", "macros", macro + ".sv") for macro in MACROS]


def missing_cells(netlists, models):
    """Cell types that the netlists instantiate and no model defines."""
    defined = set()
    for path in models:
        with open(path) as stream:
            defined.update(re.findall(r"^\s*module\s+(\w+)", stream.read(), re.MULTILINE))
    used = set()
    for path in netlists:
        with open(path) as stream:
            used.update(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", stream.read(), re.MULTILINE))
    used -= {"module", "input", "output", "inout", "wire", "assign"}
    return sorted(name for name in used if name not in defined)
