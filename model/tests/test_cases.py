from pathlib import Path

import gen_cases

CASE_NAMES = ("nominal", "switch", "saturation", "singular", "noest", "range", "stress")
FILES = ("sym_l0", "sym_l1", "est", "config", "plan", "taps", "out_l0", "out_l1", "saturated")


def test_committed_cases_are_current(tmp_path):
    gen_cases.write_cases(tmp_path)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    committed = sorted(path.relative_to(gen_cases.CASES_DIR) for path in gen_cases.CASES_DIR.rglob("*.hex"))
    expected = sorted(Path(case) / (name + ".hex") for case in CASE_NAMES for name in FILES)
    assert generated == expected
    assert committed == expected
    for relative in expected:
        assert (tmp_path / relative).read_bytes() == (gen_cases.CASES_DIR / relative).read_bytes(), relative


def test_case_files_line_counts():
    for case in CASE_NAMES:
        directory = gen_cases.CASES_DIR / case
        lines = {name: (directory / (name + ".hex")).read_text().splitlines() for name in FILES}
        for name, content in lines.items():
            assert content[0] == gen_cases.HEADER.rstrip("\n"), (case, name)
        symbols = len(lines["plan"]) - 1
        assert symbols > 0
        for name in ("sym_l0", "sym_l1", "out_l0", "out_l1"):
            assert len(lines[name]) - 1 == 3168 * symbols, (case, name)
            assert all(len(line) == 6 for line in lines[name][1:])
        assert len(lines["taps"]) - 1 == 3 * symbols
        assert len(lines["saturated"]) - 1 == symbols
        assert all(len(line) == 4 for line in lines["saturated"][1:])
        assert (len(lines["est"]) - 1) % 128 == 0
        assert (len(lines["config"]) - 1) % 35 == 0


def test_case_plans():
    expected = {
        "nominal": ["00000000", "01000000", "02000000", "03000000"],
        "switch": ["0e000000", "0f000000", "00010100", "01010100"],
        "saturation": ["04000002", "05010102"],
        "singular": ["09000001", "0a010101"],
        "noest": ["02ff0008", "03ff0008"],
        "range": ["07000004"],
        "stress": ["00000000", "01010102", "02020200"],
    }
    for case, plan in expected.items():
        directory = gen_cases.CASES_DIR / case
        assert (directory / "plan.hex").read_text().splitlines()[1:] == plan, case

    noest = gen_cases.CASES_DIR / "noest"
    for layer in ("l0", "l1"):
        assert (noest / f"out_{layer}.hex").read_bytes() == (noest / f"sym_{layer}.hex").read_bytes()


def test_case_counts():
    expected = {
        "nominal": [0, 0, 0, 0],
        "switch": [0, 0, 0, 0],
        "saturation": [929, 311],
        "singular": [0, 0],
        "noest": [0, 0],
        "range": [0],
        "stress": [0, 5911, 0],
    }
    for case, counts in expected.items():
        lines = (gen_cases.CASES_DIR / case / "saturated.hex").read_text().splitlines()[1:]
        assert [int(line, 16) for line in lines] == counts, case

        # a symbol saturates exactly when it counts a subcarrier
        plan = (gen_cases.CASES_DIR / case / "plan.hex").read_text().splitlines()[1:]
        assert [bool(int(line, 16) & 2) for line in plan] == [count > 0 for count in counts], case
