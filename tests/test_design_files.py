import json
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def test_design_lists_every_rtl_file():
    design = json.loads((ROOT / "design.json").read_text())
    on_disk = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "rtl").glob("*.sv"))
    assert sorted(design["files"]) == on_disk


def test_bench_data_and_models_exist():
    design = json.loads((ROOT / "design.json").read_text())
    for name in design["bench"]["files"] + design["bench"]["data"]:
        assert (ROOT / name).exists(), name
    for macro in design["macros"]:
        assert (ROOT / "sim" / f"{macro}.sv").exists(), macro
