"""Reads and writes the test case folders under tests/cases/."""

import pathlib

from ofdr_model import HANDOVER_LIMIT, Scenario, Transfer

SAMPLE_MASK = (1 << 14) - 1


def pack_sample(valid, sweep, beat_i, beat_q, aux_i, aux_q):
    word = (valid << 57) | (sweep << 56)
    word |= (beat_i & SAMPLE_MASK) << 42
    word |= (beat_q & SAMPLE_MASK) << 28
    word |= (aux_i & SAMPLE_MASK) << 14
    word |= aux_q & SAMPLE_MASK
    return word


def unpack_sample(word):
    def signed(value):
        value &= SAMPLE_MASK
        return value - (1 << 14) if value >> 13 else value

    return ((word >> 57) & 1, (word >> 56) & 1, signed(word >> 42), signed(word >> 28),
            signed(word >> 14), signed(word))


def host_line(transfer, response, data):
    if transfer.wait:
        return f"{transfer.edge} WAIT"
    kind = "W" if transfer.write else "R"
    written = transfer.data if transfer.write else 0
    expected = "-" if transfer.write or data is None else f"{data:08x}"
    line = f"{transfer.edge} {kind} {transfer.address:04x} {written:08x} {response} {expected}"
    if transfer.size != 2:
        line += f" size={transfer.size}"
    return line


def write_case(folder, scenario, outcome, constants, notes=()):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "adc.hex").write_text("".join(f"{pack_sample(*row):015x}\n" for row in scenario.adc))
    resets = [f"clk {first} {end}" for first, end in scenario.clk_resets]
    resets += [f"hclk {first} {end}" for first, end in scenario.hclk_resets]
    (folder / "resets.txt").write_text("\n".join(resets) + "\n")
    lines = [host_line(*entry) for entry in outcome.host_lines]
    (folder / "host.txt").write_text("".join(line + "\n" for line in lines))
    (folder / "expected.txt").write_text("".join(line + "\n" for line in outcome.expected_lines))
    meta = ["note made by model/gen_cases.py; regenerate with python3 model/gen_cases.py"]
    meta += outcome.commit_lines
    meta.append(f"latency {constants['LATENCY']}")
    meta.append(f"frontend_latency {constants['FRONTEND_LATENCY']}")
    meta.append(f"handover_limit {HANDOVER_LIMIT}")
    meta += [f"note {note}" for note in list(notes) + outcome.notes]
    (folder / "meta.txt").write_text("\n".join(meta) + "\n")


def read_scenario(folder):
    """The stimulus of a case folder, as the testbench would apply it."""
    folder = pathlib.Path(folder)
    scenario = Scenario()
    for line in (folder / "adc.hex").read_text().split():
        scenario.adc.append(unpack_sample(int(line, 16)))
    for line in (folder / "resets.txt").read_text().splitlines():
        fields = line.split()
        if fields:
            target = scenario.clk_resets if fields[0] == "clk" else scenario.hclk_resets
            target.append((int(fields[1]), int(fields[2])))
    for line in (folder / "host.txt").read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[1] == "WAIT":
            scenario.host.append(Transfer(int(fields[0]), False, 0, wait=True))
            continue
        size = 2
        for extra in fields[6:]:
            if extra.startswith("size="):
                size = int(extra[5:])
        scenario.host.append(Transfer(int(fields[0]), fields[1] == "W", int(fields[2], 16),
                                      int(fields[3], 16), size))
    return scenario


def compare_case(folder, model):
    """Re-derive a case's expectations from its stimulus. Returns the list
    of differences (empty when the folder agrees with the model)."""
    folder = pathlib.Path(folder)
    scenario = read_scenario(folder)
    outcome = model.run(scenario)
    differences = []
    want_host = [host_line(*entry) for entry in outcome.host_lines]
    have_host = (folder / "host.txt").read_text().splitlines()
    for number, (want, have) in enumerate(zip(want_host, have_host)):
        if want != have:
            differences.append(f"host.txt line {number + 1}: {have!r}, model {want!r}")
    if len(want_host) != len(have_host):
        differences.append(f"host.txt has {len(have_host)} lines, model {len(want_host)}")
    have_expected = (folder / "expected.txt").read_text().splitlines()
    if have_expected != outcome.expected_lines:
        for number, (want, have) in enumerate(zip(outcome.expected_lines, have_expected)):
            if want != have:
                differences.append(f"expected.txt line {number + 1}: {have!r}, model {want!r}")
                break
        if len(have_expected) != len(outcome.expected_lines):
            differences.append(f"expected.txt has {len(have_expected)} lines, model {len(outcome.expected_lines)}")
    have_commits = [line for line in (folder / "meta.txt").read_text().splitlines() if line.startswith("commit ")]
    if have_commits != outcome.commit_lines:
        differences.append("meta.txt commit lines differ from the model")
    return differences
