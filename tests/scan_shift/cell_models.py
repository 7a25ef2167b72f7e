"""Run-time copies of the asap7 cell models for every threshold voltage in the netlist."""
import re
import sys
from pathlib import Path

LIBRARIES = ["SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "AO_RVT_TT_201020",
             "OA_RVT_TT_201020", "SIMPLE_RVT_TT_201020"]
THRESHOLDS = ["R", "L", "SL"]

# In a zero-delay netlist a flop behind a longer clock tree samples its
# neighbour's new output in the same time step, so every stage would
# pass a bit straight through. A small clock-to-output delay on the
# sequential cells keeps the clock tree ahead of the data.
OUTPUT_DELAY = "#(0.02)"


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    target.mkdir(parents=True, exist_ok=True)
    texts = {name: (source / f"asap7sc7p5t_{name}.v").read_text() for name in LIBRARIES}
    texts["empty"] = (source / "empty.v").read_text()
    texts["SEQ_RVT_TT_220101"] = re.sub(
        r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
        rf"\1buf {OUTPUT_DELAY} (\2, \3);",
        texts["SEQ_RVT_TT_220101"], flags=re.M)

    for threshold in THRESHOLDS:
        for name, text in texts.items():
            if threshold != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", text)
            (target / f"{name}_{threshold}.v").write_text(text)


if __name__ == "__main__":
    main()
