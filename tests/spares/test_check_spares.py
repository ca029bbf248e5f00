# Spare-cell check on broken copies

import argparse
import os
import re
import subprocess
import sys
from functools import lru_cache
from pathlib import Path

import pytest

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_spares.py"
ROOT = SCRIPT.parents[1]

# Cluster mix as the layout stage builds it: role, master and input pins
MIX = [
    ("nor4_0", "NOR4xp25", "A B C D"), ("nor4_1", "NOR4xp25", "A B C D"), ("nand4", "NAND4xp25", "A B C D"),
    ("nand2", "NAND2xp5", "A B"), ("nor2", "NOR2xp67", "A B"), ("and2", "AND2x2", "A B"), ("or2", "OR2x2", "A B"),
    ("aoi22", "AOI22xp5", "A1 A2 B1 B2"), ("oai22", "OAI22xp5", "A1 A2 B1 B2"), ("ao22", "AO22x1", "A1 A2 B1 B2"),
    ("xor2", "XOR2xp5", "A B"), ("xnor2", "XNOR2xp5", "A B"), ("inv_0", "INVx1", "A"), ("inv_1", "INVx1", "A"),
    ("buf_0", "BUFx2", "A"), ("buf_1", "BUFx2", "A"), ("hold", "HB1xp67", "A"), ("flop", "SDFHx1", "D SE SI"),
    ("tielo", "TIELOx1", ""),
]
WIDTHS = {"NOR4xp25": 0.324, "NAND4xp25": 0.324, "NAND2xp5": 0.216, "NOR2xp67": 0.324, "AND2x2": 0.324,
          "OR2x2": 0.324, "AOI22xp5": 0.324, "OAI22xp5": 0.324, "AO22x1": 0.486, "XOR2xp5": 0.486,
          "XNOR2xp5": 0.486, "INVx1": 0.162, "BUFx2": 0.27, "HB1xp67": 0.216, "SDFHx1": 1.35, "TIELOx1": 0.162}
SUFFIX = "_ASAP7_75t_R"
ROW_HEIGHT = 0.27
SITE = 0.054
CLUSTER_ROWS = 2
CLUSTER_COUNT = 96
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
HEADER = "cluster region name master x_um y_um"


def given(variable, example):
    """A file named by an environment variable; the test fails (never skips) without it."""
    path = os.environ.get(variable)
    if not path:
        pytest.fail(f"{variable} is not set: give a file, e.g. {variable}={example}")
    if not Path(path).is_file():
        pytest.fail(f"{variable}={path}: no such file")
    return path


@lru_cache(maxsize=None)
def read(path):
    return Path(path).read_text()


def base():
    return (read(given("SPARES_DEF", "build/csi_engine_x4_lp_spare/3_place.def")),
            read(given("SPARES_LIST", "build/csi_engine_x4_lp_spare/spares.txt")),
            read(given("SPARES_CHAINS", "build/csi_engine_x4_lp_spare/scan_chains.txt")))


def check(tmp_path, text, listing, chains, used=None):
    paths = {"def": tmp_path / "copy.def", "list": tmp_path / "spares.txt", "chains": tmp_path / "scan_chains.txt"}
    paths["def"].write_text(text)
    paths["list"].write_text(listing)
    paths["chains"].write_text(chains)
    command = [sys.executable, str(SCRIPT), str(paths["def"]), "--list", str(paths["list"]),
               "--chains", str(paths["chains"])]
    if used is not None:
        paths["used"] = tmp_path / "used.txt"
        paths["used"].write_text("".join(f"{name}\n" for name in used))
        command += ["--used", str(paths["used"])]
    run = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    failed = set(re.findall(r"^\s+FAIL\s+(\S.*?)\s{2,}", run.stdout, re.M))
    return run.returncode, run.stdout, failed


# DEF and list edits

def dbu(text):
    return float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))


def statement(text, section, name):
    """Start and end offsets of one named statement of a DEF section."""
    begin = text.index(f"\n{section} ")
    match = re.compile(r"\n\s*- " + re.escape(name) + r"\s").search(text, begin)
    if match is None:
        pytest.fail(f"no {section} statement for {name}")
    return match.start(), text.index(";", match.end()) + 1


def component(text, name):
    start, end = statement(text, "COMPONENTS", name)
    words = text[start:end].split()
    index = next(i for i, word in enumerate(words) if word in ("PLACED", "FIXED"))
    scale = dbu(text)
    return words[2], float(words[index + 2]) / scale, float(words[index + 3]) / scale


def move(text, name, x, y):
    start, end = statement(text, "COMPONENTS", name)
    scale = dbu(text)
    body = re.sub(r"\( -?\d+ -?\d+ \)", f"( {round(x * scale)} {round(y * scale)} )", text[start:end], count=1)
    return text[:start] + body + text[end:]


def resize(text, name, master):
    start, end = statement(text, "COMPONENTS", name)
    body = re.sub(r"(- \S+ )\S+", lambda match: match.group(1) + master, text[start:end], count=1)
    return text[:start] + body + text[end:]


def connect(text, net, instance, pin):
    start, end = statement(text, "NETS", net)
    head = re.match(r"\n\s*- \S+ ", text[start:end]).end()
    return text[:start + head] + f"( {instance} {pin} ) " + text[start + head:]


def disconnect(text, instance, pin):
    return re.sub(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \) ?", "", text)


def net_of(text, instance, pin):
    begin = text.index("\nNETS ")
    at = text.index(f"( {instance} {pin} )", begin)
    start = text.rindex("\n    - ", begin, at)
    return text[start:at].split()[1]


def first_signal_net(text):
    begin = text.index("\nNETS ")
    for match in re.finditer(r"\n\s*- (\S+) \( (\S+) (\S+) \)", text[begin:]):
        if not match.group(1).startswith("spare_") and match.group(2) != "PIN":
            return match.group(1)
    pytest.fail("no signal net")


def remove(text, names):
    """Drop components and every connection of theirs, with the tie nets of dropped tie cells."""
    pattern = "|".join(re.escape(name) for name in names)
    text = re.sub(r"\n\s*- (?:" + pattern + r") \S+ [^;]*;", "", text)
    text = re.sub(r"\( (?:" + pattern + r") \S+ \) ?", "", text)
    ties = [re.escape(name.replace("_tielo", "_tie")) for name in names if name.endswith("_tielo")]
    if ties:
        text = re.sub(r"\n\s*- (?:" + "|".join(ties) + r") [^;]*;", "", text)
    return text


def list_rows(listing):
    return [line.split() for line in listing.splitlines()[1:] if line.strip()]


def relist(listing, name, x=None, y=None, master=None):
    lines = listing.splitlines(keepends=True)
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) == 6 and fields[2] == name:
            fields[3] = master or fields[3]
            fields[4] = f"{x:.3f}" if x is not None else fields[4]
            fields[5] = f"{y:.3f}" if y is not None else fields[5]
            lines[number] = " ".join(fields) + "\n"
    return "".join(lines)


def first_cluster(listing):
    return list_rows(listing)[0][0]


def chain_line(chains, instance):
    last = [line.split("\t") for line in chains.splitlines() if line and not line.startswith("#")][-1]
    position = int(last[1]) + 1
    return chains + f"{last[0]}\t{position}\t{instance}\tclk\t{position % 2}\tflop\n"


# Tests

def test_base_passes(tmp_path):
    status, output, failed = check(tmp_path, *base())
    assert status == 0 and not failed and "check_spares: PASS" in output
    assert re.search(r"^\s+flop\s+SDFHx1_ASAP7_75t_R\s+\d+", output, re.M)


def test_spare_in_sensor_keepout_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_nand2"
    _, x, y = component(text, "u_droop_if.u_sensor")
    spot = (round((x - 2.0) / SITE) * SITE, round((y + 2.0) / ROW_HEIGHT) * ROW_HEIGHT)
    text = move(text, name, *spot)
    listing = relist(listing, name, *spot)
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and "sensor keep-out" in failed


def test_spare_in_macro_halo_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_inv_0"
    macro = re.search(r"\n\s*- (\S+) fakeram\S* ", text).group(1)
    _, x, y = component(text, macro)
    spot = (round((x - 0.5) / SITE) * SITE, round((y + 1.0) / ROW_HEIGHT) * ROW_HEIGHT)
    text = move(text, name, *spot)
    listing = relist(listing, name, *spot)
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and "macro halos" in failed


def test_connected_output_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_nand2"
    text = connect(text, first_signal_net(text), name, "Y")
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and failed == {"outputs open"}


def test_input_off_its_tie_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_aoi22"
    text = connect(disconnect(text, name, "B2"), first_signal_net(text), name, "B2")
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and failed == {"inputs tied"}


def test_tie_net_with_a_foreign_load_fails(tmp_path):
    text, listing, chains = base()
    cluster, other = sorted({row[0] for row in list_rows(listing)})[:2]
    text = connect(disconnect(text, f"spare_{other}_nor2", "A"), f"spare_{cluster}_tie", f"spare_{other}_nor2", "A")
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and "tie nets" in failed


def test_used_spare_is_exempt(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_aoi22"
    net = first_signal_net(text)
    text = connect(connect(disconnect(text, name, "A1"), net, name, "A1"), net, name, "Y")
    status, output, failed = check(tmp_path, text, listing, chains, used=[name])
    assert status == 0 and not failed
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and failed == {"outputs open", "inputs tied"}


def test_tied_flop_clock_fails(tmp_path):
    text, listing, chains = base()
    cluster = first_cluster(listing)
    name = f"spare_{cluster}_flop"
    text = connect(disconnect(text, name, "CLK"), f"spare_{cluster}_tie", name, "CLK")
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and "flop clocks" in failed


def test_flop_in_a_chain_fails(tmp_path):
    text, listing, chains = base()
    status, output, failed = check(tmp_path, text, listing, chain_line(chains, f"spare_{first_cluster(listing)}_flop"))
    assert status == 1 and failed == {"no spare in a chain"}


def test_register_far_from_every_cluster_fails(tmp_path):
    text, listing, chains = base()
    register = next(line.split("\t")[2] for line in chains.splitlines() if line and not line.startswith("#"))
    _, x, y = component(text, re.sub(r"([\[\]])", r"\\\1", register))
    rows = list_rows(listing)
    spots = {}
    for cluster, _, _, _, left, bottom in rows:
        spots.setdefault(cluster, []).append((float(left), float(bottom)))
    near = {cluster for cluster, points in spots.items()
            if min(abs(px - x) + abs(py - y) for px, py in points) < 45.0}
    assert near and len(near) < len(spots)
    names = [row[2] for row in rows if row[0] in near]
    text = remove(text, names)
    lines = listing.splitlines()
    listing = "".join(line + "\n" for line in lines[:1] + [line for line in lines[1:] if line.split()[0] not in near])
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and failed == {"register reach"}


def test_spare_moved_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_xor2"
    _, x, y = component(text, name)
    status, output, failed = check(tmp_path, move(text, name, x + 10.0, y), listing, chains)
    assert status == 1 and "none moved far" in failed


def test_spare_resized_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_nand2"
    status, output, failed = check(tmp_path, resize(text, name, "NAND2x1" + SUFFIX), listing, chains)
    assert status == 1 and {"none resized", "spare masters"} <= failed


def test_weak_spare_fails(tmp_path):
    text, listing, chains = base()
    name = f"spare_{first_cluster(listing)}_nand2"
    text = resize(text, name, "NAND2xp33" + SUFFIX)
    listing = relist(listing, name, master="NAND2xp33" + SUFFIX)
    status, output, failed = check(tmp_path, text, listing, chains)
    assert status == 1 and {"spare masters", "no xp33"} <= failed


def test_missing_spare_fails(tmp_path):
    text, listing, chains = base()
    status, output, failed = check(tmp_path, remove(text, [f"spare_{first_cluster(listing)}_inv_1"]), listing, chains)
    assert status == 1 and {"none removed", "clusters"} <= failed


def test_unlisted_spare_fails(tmp_path):
    text, listing, chains = base()
    start, end = statement(text, "COMPONENTS", f"spare_{first_cluster(listing)}_buf_0")
    copy = text[start:end].replace("_buf_0 ", "_buf_2 ", 1)
    status, output, failed = check(tmp_path, text[:end] + copy + text[end:], listing, chains)
    assert status == 1 and {"none added", "spare names"} <= failed


def test_unreadable_list_fails(tmp_path):
    text, listing, chains = base()
    status, output, failed = check(tmp_path, text, listing.split("\n", 1)[1], chains)
    assert status == 1 and "cannot check" in output


# Development base: clusters added to a block without spares

def read_rows(text):
    scale = dbu(text)
    rows = {}
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        x, y, orient, count, step = match.groups()
        rows.setdefault(round(int(y) / scale, 3), []).append(
            (int(x) / scale, (int(x) + int(count) * int(step)) / scale, orient))
    return rows


def blockages(text):
    scale = dbu(text)
    section = text[text.index("\nBLOCKAGES "):text.index("\nEND BLOCKAGES")]
    return [tuple(int(value) / scale for value in box)
            for box in re.findall(r"RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", section)]


def registers(text):
    scale = dbu(text)
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    return [(name, int(x) / scale, int(y) / scale)
            for name, master, x, y in re.findall(r"\n\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", section)
            if REGISTER.match(master)]


def spread(points, count):
    """Farthest-first choice of cluster sites among the registers."""
    middle = (sum(p[1] for p in points) / len(points), sum(p[2] for p in points) / len(points))
    chosen = [min(points, key=lambda p: abs(p[1] - middle[0]) + abs(p[2] - middle[1]))]
    reach = [abs(p[1] - chosen[0][1]) + abs(p[2] - chosen[0][2]) for p in points]
    while len(chosen) < count:
        index = max(range(len(points)), key=reach.__getitem__)
        chosen.append(points[index])
        x, y = points[index][1:]
        reach = [min(value, abs(p[1] - x) + abs(p[2] - y)) for value, p in zip(reach, points)]
    return chosen


def fit(rows, blocked, x, y, width):
    """Lower-left corner nearest (x, y) with the cluster's rows free over its width."""
    best = None
    for bottom in sorted(rows, key=lambda value: abs(value - y)):
        if best and abs(bottom - y) > best[0]:
            break
        stack = [rows.get(round(bottom + level * ROW_HEIGHT, 3), []) for level in range(CLUSTER_ROWS)]
        for start, end, _ in stack[0]:
            if end - start < width + 2.0:
                continue
            left = round(min(max(x - width / 2, start + 1.0), end - 1.0 - width) / SITE) * SITE
            box = (left, bottom, left + width, bottom + CLUSTER_ROWS * ROW_HEIGHT)
            if not all(any(s <= box[0] and box[2] <= e for s, e, _ in row) for row in stack):
                continue
            if any(box[0] < b[2] and b[0] < box[2] and box[1] < b[3] and b[1] < box[3] for b in blocked):
                continue
            cost = abs(left + width / 2 - x) + abs(bottom - y)
            if best is None or cost < best[0]:
                best = (cost, left, bottom, [row[0][2] for row in stack])
    return best


def region(name):
    for prefix, label in (("u_csi_sched", "scheduler"), ("u_rpt_format", "formatter"), ("u_cfg_ring", "ring"),
                          ("g_engine", "tile"), ("u_pick", "pick")):
        if name.startswith(prefix):
            return label
    return "channel"


def make_base(text, count=CLUSTER_COUNT):
    """The DEF with spare clusters, their tie nets and flop clocks added, and the stage's list."""
    scale = dbu(text)
    rows = read_rows(text)
    blocked = blockages(text)
    sites = spread(registers(text), count)
    per_row = -(-len(MIX) // CLUSTER_ROWS)
    width = max(sum(WIDTHS[master] for _, master, _ in MIX[level * per_row:(level + 1) * per_row])
                for level in range(CLUSTER_ROWS)) + SITE

    # Find the clock nets a spare flop can join: tree leaves if the tree is built, else the port's net
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    buffers = {name: (int(x) / scale, int(y) / scale) for name, x, y in
               re.findall(r"\n\s*- (clkbuf_leaf_\S+) \S+ .*?(?:PLACED|FIXED) \( (\d+) (\d+) \)", section)}
    leaves = {net: buffers[driver] for net, driver in re.findall(r"\n\s*- (\S+) \( (clkbuf_leaf_\S+) Y \)", text)}
    if not leaves:
        leaves["clk"] = (0.0, 0.0)

    components = []
    nets = []
    listing = [HEADER]
    for number, (register, x, y) in enumerate(sites):
        cluster = f"c{number:03d}"
        place = fit(rows, blocked, x, y, width)
        if place is None:
            raise RuntimeError(f"no room for cluster {cluster} near {x:.1f} {y:.1f}")
        _, left, bottom, orients = place
        ties = []
        for index, (role, master, inputs) in enumerate(MIX):
            level, slot = divmod(index, per_row)
            offset = sum(WIDTHS[m] for _, m, _ in MIX[level * per_row:index])
            name = f"spare_{cluster}_{role}"
            cell_x, cell_y = left + offset, bottom + level * ROW_HEIGHT
            components.append(f"    - {name} {master}{SUFFIX} + PLACED ( {round(cell_x * scale)} "
                              f"{round(cell_y * scale)} ) {orients[level]} ;")
            listing.append(f"{cluster} {region(register)} {name} {master}{SUFFIX} {cell_x:.3f} {cell_y:.3f}")
            ties += [f"( {name} {pin} )" for pin in inputs.split()]
        nets.append(f"    - spare_{cluster}_tie ( spare_{cluster}_tielo L ) {' '.join(ties)} + USE SIGNAL ;")
        leaf = min(leaves, key=lambda net: abs(leaves[net][0] - left) + abs(leaves[net][1] - bottom))
        text = connect(text, leaf, f"spare_{cluster}_flop", "CLK")
        print(f"spares: cluster {cluster} at {left:.2f} {bottom:.2f}, flop on {leaf}", flush=True)

    text = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + len(components)} ;", text, 1, re.M)
    text = re.sub(r"^NETS (\d+) ;", lambda m: f"NETS {int(m.group(1)) + len(nets)} ;", text, 1, re.M)
    at = text.index("\nEND COMPONENTS")
    text = text[:at + 1] + "\n".join(components) + "\n" + text[at + 1:]
    at = text.index("\nEND NETS")
    text = text[:at + 1] + "\n".join(nets) + "\n" + text[at + 1:]
    return text, "\n".join(listing) + "\n"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Add spare clusters to a DEF for developing the spare check.")
    parser.add_argument("def_file")
    parser.add_argument("out_dir")
    parser.add_argument("--clusters", type=int, default=CLUSTER_COUNT)
    arguments = parser.parse_args()
    out = Path(arguments.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    text, listing = make_base(Path(arguments.def_file).read_text(), arguments.clusters)
    (out / Path(arguments.def_file).name).write_text(text)
    (out / "spares.txt").write_text(listing)
    print(f"spares: wrote {out / Path(arguments.def_file).name} and {out / 'spares.txt'}")


# Stubs on the spare pins, on the routed DEF and the routing stage's stub list

def routed():
    return (read(given("SPARES_ROUTED_DEF", "build/csi_engine_x4_lp_spare/6_final.def")),
            read(given("SPARES_STUBS", "build/csi_engine_x4_lp_spare/spare_stubs.txt")))


def check_stubs(tmp_path, text, stubs):
    _, listing, chains = base()
    paths = {"def": tmp_path / "routed.def", "stubs": tmp_path / "spare_stubs.txt",
             "list": tmp_path / "spares.txt", "chains": tmp_path / "scan_chains.txt"}
    paths["def"].write_text(text)
    paths["stubs"].write_text(stubs)
    paths["list"].write_text(listing)
    paths["chains"].write_text(chains)
    run = subprocess.run([sys.executable, str(SCRIPT), str(paths["def"]), "--list", str(paths["list"]),
                          "--chains", str(paths["chains"]), "--stubs", str(paths["stubs"])],
                         capture_output=True, text=True, cwd=ROOT)
    print(run.stdout, run.stderr)
    failed = set(re.findall(r"^\s+FAIL\s+(\S.*?)\s{2,}", run.stdout, re.M))
    return run.returncode, run.stdout, failed


def stub_rows(stubs):
    return [line.split("\t") for line in stubs.splitlines()[2:] if line.strip()]


def test_routed_base_has_every_stub(tmp_path):
    status, output, failed = check_stubs(tmp_path, *routed())
    assert status == 0 and not failed and re.search(r"PASS\s+pin stubs\s+\d+ M1 pins", output)


def test_tie_stub_via_taken_off_fails(tmp_path):
    text, stubs = routed()
    instance, pin, net, x, y, far = next(row for row in stub_rows(stubs) if row[2].endswith("_tie"))
    path = f"NEW M1 ( {x} {y} ) VIA12 ( {far} * )"
    assert path in text
    status, output, failed = check_stubs(tmp_path, text.replace(path, f"NEW M2 ( {x} {y} ) ( {far} * )", 1), stubs)
    assert status == 1 and failed == {"pin stubs"} and f"no VIA12 at {x} {y}" in output


def test_output_stub_net_renamed_fails(tmp_path):
    text, stubs = routed()
    instance, pin, net, *_ = next(row for row in stub_rows(stubs) if not row[2].endswith("_tie"))
    text = re.sub(rf"^(\s*- ){re.escape(net)} ", rf"\g<1>{net}_other ", text, count=1, flags=re.M)
    status, output, failed = check_stubs(tmp_path, text, stubs)
    assert status == 1 and failed == {"pin stubs"} and f"not {net}" in output


def test_unlisted_stub_fails(tmp_path):
    text, stubs = routed()
    lines = stubs.splitlines(keepends=True)
    status, output, failed = check_stubs(tmp_path, text, "".join(lines[:2] + lines[3:]))
    assert status == 1 and failed == {"pin stubs"} and "has no stub in the list" in output
