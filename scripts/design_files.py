"""Writes design.json and designs/fpc_slice.json from the RTL tree.

Run from the repository root after adding or removing an RTL or bench file.
"""
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent.parent


def listed(pattern):
    return sorted(str(path.relative_to(root)) for path in root.glob(pattern))


common = listed("rtl/common/*.sv")
slice_files = listed("rtl/slice/*.sv")
top_files = listed("rtl/top/*.sv")
models = listed("tb/models/*.sv")
bench = [name for name in listed("tb/fpc_tb*.sv") if name != "tb/fpc_tb.sv"] + ["tb/fpc_tb.sv"]

runs = [
    "+test=workload",
    "+test=hits",
    "+test=collisions",
    "+test=fill_insert",
    "+test=miss_storm",
    "+test=errors",
    "+test=core_reset +seed=1",
    "+test=ring_reset +seed=2",
    "+test=both_resets +seed=3",
    "+test=bist",
    "+test=random +seed=11",
    "+test=random +seed=12",
]

clocks = [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "test_clk", "period_ns": 2.5, "target_ns": 2.5},
]
reset = {"port": "rst_n", "active": "low", "sync": False}
more_resets = [{"port": "ring_rst_n", "active": "low", "sync": False}]
macros = ["fakeram_256x128", "fakeregfile_64x64", "fakeregfile_32x46"]
top_macros = macros + ["fpc_slice"]

top = {
    "top": "fpc_top",
    "files": common + slice_files + top_files,
    "inc": [],
    "clocks": clocks,
    "reset": reset,
    "more_resets": more_resets,
    "bench": {
        "top": "fpc_tb",
        "files": models + bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": runs,
    },
    "spec": "doc/specification.rst",
    "model": "tb/fpc_tb_model.sv",
    "macros": top_macros,
    "platform": "asap7",
    "flow": {"config": "flow/config/fpc_top.mk", "sdc": ["constraints/fpc_top.func.sdc"]},
    "goal": {"figure": "bench_hit_rate_pct", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

block = {
    "top": "fpc_slice",
    "files": common + slice_files,
    "inc": [],
    "clocks": clocks[:2],
    "reset": reset,
    "more_resets": more_resets,
    "bench": {
        "top": "fpc_tb",
        "files": top_files + models + bench,
        "inc": [],
        "data": [],
        "seconds": 40,
        "instance": "dut.u_slice_0",
        "plusargs": runs,
    },
    "spec": "doc/specification.rst",
    "model": "tb/fpc_tb_model.sv",
    "macros": macros,
    "platform": "asap7",
    "flow": {"config": "flow/config/fpc_slice.mk", "sdc": ["constraints/fpc_slice.func.sdc"]},
    "goal": {"figure": None, "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(root / "design.json").write_text(json.dumps(top, indent=2) + "\n")
(root / "designs" / "fpc_slice.json").write_text(json.dumps(block, indent=2) + "\n")
