# Cell models for netlist simulation

import gzip
import re
import shutil
import subprocess
from collections import Counter
from pathlib import Path

THRESHOLD_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


class ModelError(Exception):
    pass


# Models of the macros and the clock gate, which Liberty does not give
MACRO_MODELS = [
    "models/l2_tag_fault_pkg.sv",
    "models/fakeram_256x128.sv",
    "models/fakeram7_128x64.sv",
    "models/fakeregfile_64x64.sv",
    "models/fakeram7_64x256.sv",
]
CLOCK_GATE_MODEL = "tb/scan/clock_gate_cell.v"


def read_cells(netlist_text):
    defined = {name.strip() for name in re.findall(rf"^\s*module\s+({NAME})", netlist_text, re.M)}
    instance = re.compile(rf"^\s*({NAME})\s+({NAME})\s*(?:\[\d+\]\s*)?\((?!\*)", re.M)
    counts = Counter()
    for match in instance.finditer(netlist_text):
        cell = match.group(1).strip()
        if cell not in KEYWORDS:
            counts[cell] += 1
    return counts, defined


def module_names(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))


def write_cell_models(cell_types, library_dir, work_dir, corner, say):
    # Pick the Liberty files of every threshold flavour in use
    flavours = sorted({match.group(1) for name in cell_types
                       if (match := re.search(r"_ASAP7_75t_(SL|L|R)$", name))})
    sources = []
    for flavour in flavours:
        pattern = f"asap7sc7p5t_*_{THRESHOLD_NAMES[flavour]}_{corner}_nldm_*.lib*"
        found = [path for path in sorted(Path(library_dir).glob(pattern)) if "FAKE" not in path.name]
        if not found:
            raise ModelError(f"no {THRESHOLD_NAMES[flavour]} {corner} Liberty files in {library_dir}")
        sources += found
    say(f"reading {len(sources)} Liberty files for {', '.join(THRESHOLD_NAMES[f] for f in flavours)}")

    # Unpack them, because read_liberty takes plain text only
    lib_dir = work_dir / "lib"
    lib_dir.mkdir(parents=True, exist_ok=True)
    script = []
    for source in sources:
        target = lib_dir / source.name.removesuffix(".gz")
        if not target.exists() or target.stat().st_mtime < source.stat().st_mtime:
            opener = gzip.open if source.suffix == ".gz" else open
            with opener(source, "rb") as reader, open(target, "wb") as writer:
                shutil.copyfileobj(reader, writer)
        script.append(f"read_liberty -ignore_miss_func -overwrite {target}")
    all_models = work_dir / "cells_all.v"
    script.append(f"write_verilog -noattr {all_models}")
    (work_dir / "cells.ys").write_text("\n".join(script) + "\n")
    with open(work_dir / "cells.log", "w") as log:
        result = subprocess.run(["yosys", "-q", "-s", str(work_dir / "cells.ys")], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise ModelError(f"yosys could not write the cell models, see {work_dir / 'cells.log'}")

    # Keep the modules that the netlist uses
    kept = []
    names = set()
    for block in re.findall(r"^module\s.*?^endmodule\s*$", all_models.read_text(), re.M | re.S):
        name = re.match(r"module\s+(\w+)", block).group(1)
        if name in cell_types:
            kept.append(block)
            names.add(name)
    models = work_dir / "cells.v"
    models.write_text("// Cell models from Liberty\n\n" + "\n\n".join(kept) + "\n")
    return models, names


def model_netlist_cells(counts, defined, model_files, library_dir, work_dir, corner, say):
    # Model every cell type of a netlist, or name the ones left without
    cell_types = set(counts) - defined
    models, modelled = write_cell_models(cell_types, library_dir, work_dir, corner, say)
    for path in model_files:
        modelled |= module_names(path)

    # Leave physical-only cells empty, since they have no signal pins
    physical = sorted(name for name in cell_types - modelled if PHYSICAL_ONLY.match(name))
    stubs = work_dir / "physical_cells.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in physical))

    missing = sorted(cell_types - modelled - set(physical))
    if missing:
        raise ModelError(f"no model for {len(missing)} cell types: {' '.join(missing[:10])}")
    say(f"{len(cell_types)} cell types modelled, {len(physical)} physical-only types left empty")
    return [models, stubs]
