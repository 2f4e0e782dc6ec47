#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

# The kit's Verilog covers the RVT cells alone. The LVT and SLVT cells share
# their functions, so each RVT model is written again under the LVT name and
# under the SLVT name. The primitives are dropped from the copies because the
# RVT files already define them.
PRIMITIVE = re.compile(r"^\s*primitive\b.*?^\s*endprimitive\b[^\n]*\n", re.S | re.M)
RVT_NAME = re.compile(r"\b(\w+)_ASAP7_75t_R\b")


def main():
    parser = argparse.ArgumentParser(description="LVT and SLVT cell models renamed from the kit's RVT models.")
    parser.add_argument("models", nargs="+", help="RVT model files of the kit")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    parts = [f"// Written by tests/scan/lvt_models.py from the kit's RVT models.\n"]
    for suffix in ("L", "SL"):
        for path in args.models:
            text = PRIMITIVE.sub("", Path(path).read_text())
            parts.append(f"// from {Path(path).name}, as _{suffix}\n" + RVT_NAME.sub(rf"\1_ASAP7_75t_{suffix}", text))
    Path(args.output).write_text("".join(parts))


if __name__ == "__main__":
    main()
