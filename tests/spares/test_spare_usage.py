# Spare usage on a DEF's own spare clusters or on synthetic ones

import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "spare_usage.py"
SUFFIX = "_ASAP7_75t_R"
REGIONS = ["tile", "channel", "scheduler", "pick", "formatter", "ring"]

# Master, output and tied inputs of each role
ROLES = {
    "nor4_0": ("NOR4xp25", "Y", ["A", "B", "C", "D"]),
    "nor4_1": ("NOR4xp25", "Y", ["A", "B", "C", "D"]),
    "nand4": ("NAND4xp25", "Y", ["A", "B", "C", "D"]),
    "nand2": ("NAND2xp5", "Y", ["A", "B"]),
    "nor2": ("NOR2xp67", "Y", ["A", "B"]),
    "and2": ("AND2x2", "Y", ["A", "B"]),
    "or2": ("OR2x2", "Y", ["A", "B"]),
    "aoi22": ("AOI22xp5", "Y", ["A1", "A2", "B1", "B2"]),
    "oai22": ("OAI22xp5", "Y", ["A1", "A2", "B1", "B2"]),
    "ao22": ("AO22x1", "Y", ["A1", "A2", "B1", "B2"]),
    "xor2": ("XOR2xp5", "Y", ["A", "B"]),
    "xnor2": ("XNOR2xp5", "Y", ["A", "B"]),
    "inv_0": ("INVx1", "Y", ["A"]),
    "inv_1": ("INVx1", "Y", ["A"]),
    "buf_0": ("BUFx2", "Y", ["A"]),
    "buf_1": ("BUFx2", "Y", ["A"]),
    "hold": ("HB1xp67", "Y", ["A"]),
    "flop": ("SDFHx1", "QN", ["D", "SE", "SI"]),
    "tielo": ("TIELOx1", "L", []),
}


def source_def():
    """The DEF named by SPARES_DEF; the test fails (never skips) without it."""
    path = os.environ.get("SPARES_DEF")
    if not path:
        pytest.fail("SPARES_DEF is not set: give a placed or routed DEF, "
                    "e.g. SPARES_DEF=build/csi_engine_x4_lp/3_place.def")
    if not Path(path).is_file():
        pytest.fail(f"SPARES_DEF={path}: no such file")
    return Path(path)


def spare_list():
    """The list named by SPARES_LIST, which a DEF with spares of its own needs"""
    path = os.environ.get("SPARES_LIST")
    if not path:
        pytest.fail("SPARES_DEF already holds spares, so SPARES_LIST must name their list, "
                    "e.g. SPARES_LIST=build/csi_engine_x4_lp_spare/spares.txt")
    if not Path(path).is_file():
        pytest.fail(f"SPARES_LIST={path}: no such file")
    return Path(path)


def count_spares(path):
    """Spare components in the DEF's COMPONENTS section"""
    count = 0
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- spare_"):
                count += 1
    return count


def read_list(path):
    """Cluster, region and role of every listed spare"""
    rows = [line.split() for line in path.read_text().splitlines()[1:] if line.strip()]
    return {name: (cluster, region, name[len(f"spare_{cluster}_"):]) for cluster, region, name, *_ in rows}


def bump_count(lines, section, added):
    for index, line in enumerate(lines):
        words = line.split()
        if len(words) == 3 and words[0] == section and words[2] == ";":
            lines[index] = f"{section} {int(words[1]) + added} ;"
            return
    pytest.fail(f"no {section} section in the source DEF")


def end_of(lines, section):
    return next(index for index, line in enumerate(lines) if line.strip() == f"END {section}")


def net_line(lines, predicate):
    """Index and name of the first net whose statement line passes the predicate."""
    start, end = lines.index(next(line for line in lines if line.startswith("NETS "))), end_of(lines, "NETS")
    for index in range(start + 1, end):
        words = lines[index].split()
        if words[:1] == ["-"] and predicate(words):
            return index, words[1]
    pytest.fail("no fitting net in the source DEF")


def connect(lines, index, instance, pin):
    """Add a connection right after the net's name on its statement line."""
    head, name, rest = re.match(r"(\s*- )(\S+)(.*)", lines[index]).groups()
    lines[index] = f"{head}{name} ( {instance} {pin} ){rest}"


def disconnect(lines, index, instance, pin):
    """Remove a connection from a net statement, whose connections can run over several lines."""
    connection = re.compile(rf" *\( {re.escape(instance)} {re.escape(pin)} \)")
    for line_index in range(index, len(lines)):
        if connection.search(lines[line_index]):
            lines[line_index] = connection.sub("", lines[line_index], count=1)
            return
        if "+" in lines[line_index].split() or lines[line_index].rstrip().endswith(";"):
            break
    pytest.fail(f"no connection {instance} {pin} on the net at line {index + 1}")


def add_spares(source, folder):
    """A copy of the DEF with one spare cluster in each region and its spare list."""
    lines = source.read_text().splitlines()
    components, nets, table = [], [], ["cluster region name master x_um y_um"]
    clock_index, clock = net_line(lines, lambda words: "CLK" in words and not words[1].startswith("spare_"))
    for number, region in enumerate(REGIONS):
        cluster = f"c{number:03d}"
        tie = [f"( spare_{cluster}_tielo L )"]
        for slot, (role, (master, output, inputs)) in enumerate(ROLES.items()):
            name = f"spare_{cluster}_{role}"
            x, y = 30240 + 1080 * slot, 10800 + 2700 * number
            components.append(f"    - {name} {master}{SUFFIX} + SOURCE DIST + PLACED ( {x} {y} ) N ;")
            table.append(f"{cluster} {region} {name} {master}{SUFFIX} {x / 1000:.3f} {y / 1000:.3f}")
            tie += [f"( {name} {pin} )" for pin in inputs]
            if role == "flop":
                connect(lines, clock_index, name, "CLK")
        nets.append(f"    - spare_{cluster}_tie {' '.join(tie)} + USE SIGNAL ;")
    print(f"{len(components)} spares in {len(REGIONS)} clusters, flops on {clock}", flush=True)

    # Put the new statements at the ends of their sections
    lines[end_of(lines, "NETS"):end_of(lines, "NETS")] = nets
    lines[end_of(lines, "COMPONENTS"):end_of(lines, "COMPONENTS")] = components
    bump_count(lines, "COMPONENTS", len(components))
    bump_count(lines, "NETS", len(nets))
    (folder / "spares.txt").write_text("\n".join(table) + "\n")
    (folder / "base.def").write_text("\n".join(lines) + "\n")
    return folder / "base.def", folder / "spares.txt"


def run(base, eco, spares, used_out):
    command = [sys.executable, str(SCRIPT), "--base", str(base), "--eco", str(eco), "--list", str(spares),
               "--used-out", str(used_out)]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, result.stderr)
    return result.returncode, result.stdout.splitlines()


def table_row(lines, title, key):
    """The numbers of one row of a printed table."""
    start = lines.index(f"spare usage: {title}")
    for line in lines[start + 2:]:
        if not line.startswith("  "):
            break
        words = line.split()
        if words[0] == key:
            return [int(word) for word in words if word.isdigit()]
    pytest.fail(f"no row {key} in the {title} table")


@pytest.fixture(scope="module")
def spare_base(tmp_path_factory):
    """Base DEF and spare list: the DEF's own spares where it has them, else synthetic clusters in a copy"""
    source = source_def()
    found = count_spares(source)
    if found:
        listing = spare_list()
        print(f"{found} spares already in {source}, listed in {listing}", flush=True)
        return source, listing
    return add_spares(source, tmp_path_factory.mktemp("spares"))


def rewired_spare(spares):
    """A listed NAND2 spare, in the channel where the list has one there"""
    nand2 = [name for name, (_, _, role) in spares.items() if role == "nand2"]
    assert nand2, "the spare list has no nand2"
    return next((name for name in nand2 if spares[name][1] == "channel"), nand2[0])


def test_base_against_itself_uses_none(spare_base, tmp_path):
    base, spares = spare_base
    status, lines = run(base, base, spares, tmp_path / "used.txt")
    count = len(read_list(spares))
    assert status == 0 and lines[-1] == f"spare usage: PASS: 0 of {count} spares used, {count} left", lines[-3:]
    assert table_row(lines, "by type", "all") == [count, 0, count]
    assert not any("already off" in line for line in lines)
    assert (tmp_path / "used.txt").read_text() == ""


def test_rewired_spare_is_used(spare_base, tmp_path):
    base, spares = spare_base
    listed = read_list(spares)
    name = rewired_spare(listed)
    cluster, region, _ = listed[name]
    lines = base.read_text().splitlines()

    # Move one input off the tie net and connect the output
    tie_index, _ = net_line(lines, lambda words: words[1] == f"spare_{cluster}_tie")
    disconnect(lines, tie_index, name, "B")
    source_index, source = net_line(lines, lambda words: not words[1].startswith("spare_") and "PIN" not in words)
    connect(lines, source_index, name, "B")
    load_index, load = net_line(lines, lambda words: not words[1].startswith("spare_") and words[1] != source
                                and "PIN" not in words)
    # The output leaves its stub net, as the ECO stage takes it off before connecting it elsewhere
    stub_index, _ = net_line(lines, lambda words: words[1] == f"{name}_y")
    disconnect(lines, stub_index, name, "Y")
    connect(lines, load_index, name, "Y")
    eco = tmp_path / "eco.def"
    eco.write_text("\n".join(lines) + "\n")

    status, output = run(base, eco, spares, tmp_path / "used.txt")
    count = len(listed)
    by_role = Counter(role for _, _, role in listed.values())
    by_region = Counter(where for _, where, _ in listed.values())
    other_region = next(where for where in REGIONS if by_region[where] and where != region)
    assert status == 0 and output[-1] == f"spare usage: PASS: 1 of {count} spares used, {count - 1} left"
    assert f"spare usage: used {name} (nand2, {region}): Y drives {load}; B on {source}" in output
    assert table_row(output, "by type", "nand2") == [by_role["nand2"], 1, by_role["nand2"] - 1]
    assert table_row(output, "by type", "nor2") == [by_role["nor2"], 0, by_role["nor2"]]
    assert table_row(output, "by region", region) == [by_region[region], 1, by_region[region] - 1]
    assert table_row(output, "by region", other_region) == [by_region[other_region], 0, by_region[other_region]]
    assert (tmp_path / "used.txt").read_text() == f"{name}\n"


def test_moved_component_fails(spare_base, tmp_path):
    base, spares = spare_base
    lines = base.read_text().splitlines()
    start = lines.index(next(line for line in lines if line.startswith("COMPONENTS ")))
    match = re.match(r"(\s*- (\S+) .*(?:PLACED|FIXED) \( )(\d+)( .*)", lines[start + 1])
    assert match, lines[start + 1]
    head, name, x, tail = match.groups()
    lines[start + 1] = f"{head}{int(x) + 54}{tail}"
    eco = tmp_path / "moved.def"
    eco.write_text("\n".join(lines) + "\n")

    status, output = run(base, eco, spares, tmp_path / "used.txt")
    assert status == 1, output[-3:]
    assert output[-1] == "spare usage: FAIL: 1 component difference between the base and the ECO", output[-3:]
    assert any(line.startswith(f"spare usage: difference: {name} is at ") for line in output), output[-5:]


def test_missing_list_fails(spare_base, tmp_path):
    base, _ = spare_base
    status, output = run(base, base, tmp_path / "absent.txt", tmp_path / "used.txt")
    assert status == 1 and output[-1] == f"spare usage: FAIL: spare list {tmp_path / 'absent.txt'} is missing"
