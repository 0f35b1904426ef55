"""Verdicts and figures of the project's own checks."""
import json
import sys
import time
from pathlib import Path

from check_floorplan import def_sections, read_components


class Check:
    """One check: prints its progress and verdict and writes its figures to FIGURES/NAME.json."""

    def __init__(self, name, figures_dir):
        self.name = name
        self.path = Path(figures_dir) / f"{name}.json"
        self.path.parent.mkdir(parents=True, exist_ok=True)
        self.path.unlink(missing_ok=True)
        self.start = time.monotonic()

    def progress(self, text):
        print(f"{self.name}: {text}", flush=True)

    def finish(self, passed, summary, figures):
        self.progress(f"took {time.monotonic() - self.start:.0f} s")
        print(f"{'PASS' if passed else 'FAIL'} {self.name}: {summary}", flush=True)
        self.path.write_text(json.dumps({"check": self.name, "passed": passed, **figures}, indent=2) + "\n")
        sys.exit(0 if passed else 1)

    def give_up(self, message):
        self.finish(False, message, {"error": message})

    def run(self, body):
        """Run the check's body; anything that it cannot read fails the check."""
        try:
            body(self)
        except (OSError, ValueError, KeyError, IndexError) as error:
            self.give_up(f"{type(error).__name__}: {error}")
        self.give_up("the check ended without a verdict")


def read_layout(path):
    """Sections and components of a whole DEF file."""
    with open(path, "rb") as file:
        file.seek(max(0, file.seek(0, 2) - 200))
        if b"END DESIGN" not in file.read():
            raise ValueError(f"{path} does not end with END DESIGN")
    design = def_sections(path)
    return design, read_components(design)
