#!/usr/bin/env python3
"""Stream a final DEF to GDS with the platform's layer map and cell layouts."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path


def orfs_settings(vars_tcl):
    settings = {}
    with open(vars_tcl) as handle:
        for line in handle:
            match = re.match(r'set env\((\w+)\) "(.*)"\s*$', line)
            if match:
                settings[match.group(1)] = match.group(2).replace("$::env(FLOW_HOME)", os.environ["FLOW_HOME"])
    return settings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--vars", required=True, help="ORFS vars.tcl of the synthesis run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = orfs_settings(args.vars)
    # ORFS leaves the platform's KLayout technology out of vars.tcl; the
    # platform's configuration names it after the platform.
    if "KLAYOUT_TECH_FILE" not in settings and "PLATFORM_DIR" in settings and "PLATFORM" in settings:
        settings["KLAYOUT_TECH_FILE"] = f"{settings['PLATFORM_DIR']}/KLayout/{settings['PLATFORM']}.lyt"
    for key in ("TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "GDS_FILES", "KLAYOUT_TECH_FILE"):
        if key not in settings:
            sys.exit(f"stream_gds: {key} missing from {args.vars}")
    flow_home = Path(os.environ["FLOW_HOME"])
    def_file = Path(args.def_file).resolve()
    out = Path(args.out).resolve()

    # The technology file's LEF paths count from the DEF's folder. Written
    # anywhere else, the GDS loses its vias with a warning only.
    tech_file = def_file.parent / "klayout.lyt"
    lefs = [settings["TECH_LEF"]] + settings["SC_LEF"].split() + settings["ADDITIONAL_LEFS"].split()
    subprocess.run([sys.executable, str(flow_home / "util" / "generate_klayout_tech.py"),
                    "--template", settings["KLAYOUT_TECH_FILE"], "--output", str(tech_file),
                    "--lef-files", *lefs, "--reference-dir", str(def_file.parent)], check=True)

    # The SRAM models ship no layout, so they stay empty cells.
    environment = dict(os.environ, GDS_ALLOW_EMPTY=settings.get("GDS_ALLOW_EMPTY", "fakeram.*"))
    partial = out.with_suffix(".partial.gds")
    result = subprocess.run(["klayout", "-zz", "-rd", f"design_name={args.top}", "-rd", f"in_def={def_file}",
                             "-rd", f"in_files={settings['GDS_FILES']}", "-rd", "seal_file=",
                             "-rd", f"out_file={partial}", "-rd", f"tech_file={tech_file}",
                             "-rd", "layer_map=", "-r", str(flow_home / "util" / "def2stream.py")],
                            env=environment)
    if result.returncode != 0 or not partial.is_file():
        sys.exit(f"stream_gds: klayout failed with status {result.returncode}")
    partial.replace(out)
    print(f"stream_gds: wrote {out}")


if __name__ == "__main__":
    main()
