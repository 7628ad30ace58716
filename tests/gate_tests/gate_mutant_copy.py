import argparse
import shutil
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "cases"))
import gate_mutants  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="a copy of the RTL with one mutant of tests/cases/gate_mutants.py applied")
    parser.add_argument("--names", action="store_true", help="print every mutant's name and stop")
    parser.add_argument("--root", default=".", help="checkout whose RTL is copied")
    parser.add_argument("mutant", nargs="?")
    parser.add_argument("out", nargs="?", help="folder of the copy; its file list is OUT/rtl.f")
    parser.add_argument("files", nargs="*", help="the level's RTL files, in order; the include files beside them are copied too")
    arguments = parser.parse_args()

    mutants = gate_mutants.mutant_list()
    if arguments.names:
        print(" ".join(mutant.name for mutant in mutants))
        return
    if not arguments.mutant or not arguments.out or not arguments.files:
        sys.exit("gate-mutant-copy: a mutant, a folder and the RTL files are needed")

    root = Path(arguments.root).resolve()
    chosen = [mutant for mutant in mutants if mutant.name == arguments.mutant]
    if len(chosen) != 1:
        sys.exit(f"gate-mutant-copy: no mutant {arguments.mutant}")
    mutant = chosen[0]
    folders = sorted({str(Path(name).parent) for name in arguments.files})
    includes = [str(path.relative_to(root)) for folder in folders for path in sorted((root / folder).glob("*.svh"))]
    if mutant.file not in arguments.files + includes:
        sys.exit(f"gate-mutant-copy: {mutant.name} edits {mutant.file}, which is not among the RTL files or their includes")
    reason = gate_mutants.locate(root, mutant)
    if reason:
        sys.exit(f"gate-mutant-copy: {mutant.name}: {reason}")

    out = Path(arguments.out).resolve()
    if out.exists():
        shutil.rmtree(out)
    for name in arguments.files + includes:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(root / name, target)
    gate_mutants.apply(out, mutant)
    changed = (out / mutant.file).read_text().count(mutant.edited)
    if changed < 1:
        sys.exit(f"gate-mutant-copy: {mutant.name}: the edited text is not in the copy")
    (out / "rtl.f").write_text("".join(f"{out / name}\n" for name in arguments.files))
    print(f"gate-mutant-copy: {mutant.name}: {mutant.file}:{mutant.line}: {mutant.change}")


if __name__ == "__main__":
    main()
