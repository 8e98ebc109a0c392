#!/usr/bin/env python3
"""Builds the label unit testbench, runs its cases and checks the closed blobs against a model.

Usage: label_check.py [--kit] [--build DIR] [case ...]
"""

import argparse
import collections
import os
import random
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
WIDTH = 4096
ROW_CYCLES = 512


# STIMULUS

def run_features(y, start, end, amap):
    apertures = sorted({amap[x] for x in range(start, end + 1) if amap[x]})
    return {
        "start": start,
        "end": end,
        "xsum": sum(range(start, end + 1)),
        "ysum": y * (end - start + 1),
        "overlap": sum(1 for x in range(start, end + 1) if amap[x]),
        "ap1": apertures[0] if apertures else 0,
        "ap2": apertures[1] if len(apertures) > 1 else 0,
        "third": 1 if len(apertures) > 2 else 0,
        "set": set(apertures[:2]),
    }


def runs_of(bits):
    runs = []
    x = 0
    n = len(bits)
    while x < n:
        if bits[x]:
            s = x
            while x < n and bits[x]:
                x += 1
            runs.append((s, x - 1))
        else:
            x += 1
    return runs


def aperture_map(rng, count=6):
    amap = [0] * WIDTH
    for _ in range(count):
        a = rng.randint(1, 511)
        s = rng.randrange(WIDTH)
        w = rng.randint(4, 400)
        for x in range(s, min(WIDTH, s + w)):
            amap[x] = a
    return amap


class Stimulus:
    def __init__(self):
        self.events = []

    def frame(self, images, amaps=None, rng=None):
        """images: list of rows, each a list of (start, end) runs; the first row starts a frame."""
        for i, runs in enumerate(images):
            amap = amaps[i] if amaps else [0] * WIDTH
            self.events.append(("row", i == 0, i, runs, amap))

    def hold(self):
        self.events.append(("hold",))

    def free(self):
        self.events.append(("free",))

    def backpressure(self, percent):
        self.events.append(("bp", percent))


def write_stim(stim, path):
    with open(path, "w") as f:
        for ev in stim.events:
            if ev[0] == "row":
                _, fs, y, runs, amap = ev
                for (s, e) in runs:
                    r = run_features(y, s, e, amap)
                    t = e // 8 + 3
                    f.write("R %d %d %d %d %d %d %d %d %d %d %d\n" % (
                        fs, y, s, e, r["xsum"], r["ysum"], r["overlap"], r["ap1"], r["ap2"], r["third"], t))
                f.write("E %d %d %d\n" % (fs, y, ROW_CYCLES + 3))
            elif ev[0] == "hold":
                f.write("H\n")
            elif ev[0] == "free":
                f.write("F\n")
            elif ev[0] == "bp":
                f.write("B %d\n" % ev[1])
        f.write("X\n")


# MODEL

class Model:
    """Connected runs within a frame, closing, label pool and overflow marks."""

    def __init__(self):
        self.parent = {}
        self.feat = {}
        self.next_id = 0
        self.prev = []
        self.prev_y = 0
        self.prev_drop = False
        self.in_use = 0
        self.lost_new = 0
        self.lost_old = 0
        self.held = 0
        self.hold = False
        self.results = []
        self.drops = 0

    def find(self, a):
        while self.parent[a] != a:
            self.parent[a] = self.parent[self.parent[a]]
            a = self.parent[a]
        return a

    def new_blob(self):
        b = self.next_id
        self.next_id += 1
        self.parent[b] = b
        self.feat[b] = {"area": 0, "xsum": 0, "ysum": 0, "overlap": 0, "aps": set(), "third": 0, "mark": 0}
        return b

    def add(self, b, r):
        f = self.feat[b]
        f["area"] += r["end"] - r["start"] + 1
        f["xsum"] += r["xsum"]
        f["ysum"] += r["ysum"]
        f["overlap"] += r["overlap"]
        f["aps"] |= r["set"]
        f["third"] |= r["third"]

    def union(self, w, l):
        fw = self.feat[w]
        fl = self.feat.pop(l)
        for k in ("area", "xsum", "ysum", "overlap"):
            fw[k] += fl[k]
        fw["aps"] |= fl["aps"]
        fw["third"] |= fl["third"]
        fw["mark"] |= fl["mark"]
        self.parent[l] = w

    def row(self, fs, y, runs, amap):
        above = [] if fs else self.prev
        cur = []
        written = 0
        dropped = False
        above_dropped = self.prev_drop and not fs
        for (s, e) in runs:
            r = run_features(y, s, e, amap)
            over = [p for p in above if p[0] <= e and p[1] >= s]
            blob = None
            if written < 256:
                if over:
                    roots = []
                    for p in over:
                        rt = self.find(p[2])
                        if rt not in roots:
                            roots.append(rt)
                    blob = roots[0]
                    for rt in roots[1:]:
                        self.union(blob, self.find(rt))
                        self.lost_new += 1
                elif self.in_use < 256:
                    blob = self.new_blob()
                    self.in_use += 1
            if blob is None:
                self.drops += 1
                dropped = True
                continue
            written += 1
            self.add(blob, r)
            if above_dropped:
                self.feat[self.find(blob)]["mark"] = 1
            cur.append((s, e, blob))
        # a dropped run marks every blob with a run in its row or in the row above, within the frame
        if dropped:
            for c in cur:
                self.feat[self.find(c[2])]["mark"] = 1
            if not fs:
                for p in self.prev:
                    self.feat[self.find(p[2])]["mark"] = 1

        # row end
        live = {self.find(c[2]) for c in cur}
        closed = []
        for p in self.prev:
            rt = self.find(p[2])
            if rt not in live and rt not in closed:
                closed.append(rt)
        for rt in closed:
            f = self.feat[rt]
            area = f["area"]
            aps = sorted(f["aps"])
            self.results.append((
                self.prev_y,
                min(area, 65535),
                f["xsum"] & 0xFFFFFFF,
                f["ysum"] & 0xFFFFFFFF,
                min(f["overlap"], 65535),
                aps[0] if aps else 0,
                aps[1] if len(aps) > 1 else 0,
                1 if (f["third"] or len(aps) > 2) else 0,
                1 if (f["mark"] or area > 65535) else 0,
            ))
            if self.hold:
                self.held += 1
            else:
                self.in_use -= 1
        self.in_use -= self.lost_old
        self.lost_old = self.lost_new
        self.lost_new = 0
        self.prev = cur
        self.prev_y = y
        self.prev_drop = dropped

    def run(self, stim):
        for ev in stim.events:
            if ev[0] == "row":
                self.row(*ev[1:])
            elif ev[0] == "hold":
                self.hold = True
            elif ev[0] == "free":
                self.hold = False
                self.in_use -= self.held
                self.held = 0


# CASES

def noise_image(rng, rows, density, smooth):
    import numpy as np
    field = rng_np(rng).random((rows + smooth, WIDTH // 8 + smooth))
    k = np.ones((smooth, smooth)) / (smooth * smooth)
    from numpy.lib.stride_tricks import sliding_window_view
    win = sliding_window_view(field, (smooth, smooth)).mean(axis=(2, 3))[:rows, :WIDTH // 8]
    img = np.repeat(win > density, 8, axis=1)
    return [runs_of(list(row)) for row in img]


def rng_np(rng):
    import numpy as np
    return np.random.default_rng(rng.randrange(1 << 30))


def case_random(rng):
    st = Stimulus()
    for _ in range(3):
        rows = noise_image(rng, 40, 0.58, 4)
        st.frame(rows, [aperture_map(rng) for _ in rows])
    st.frame([[]])
    return st, False


def case_backpressure(rng):
    st = Stimulus()
    st.backpressure(70)
    for _ in range(2):
        rows = noise_image(rng, 30, 0.56, 3)
        st.frame(rows, [aperture_map(rng) for _ in rows])
    st.frame([[]])
    return st, False


def case_ushape(rng):
    # U-shaped blob whose arms merge on a row where a new blob starts beside them; the next
    # rows continue both the merged blob and the new one.
    st = Stimulus()
    rows = []
    rows.append([(100, 110), (140, 150)])
    rows.append([(100, 110), (140, 150)])
    rows.append([(100, 110), (120, 125), (140, 150)])
    rows.append([(100, 150), (170, 180)])
    rows.append([(100, 105), (145, 150), (170, 180)])
    rows.append([(100, 105), (145, 150), (170, 180)])
    rows.append([(90, 105), (145, 150), (170, 180)])
    rows.append([(90, 150), (175, 180)])
    rows.append([])
    rows.append([])
    st.frame(rows)
    st.frame([[]])
    return st, False


def case_merge_all(rng):
    # previous row of 256 runs in pairs, then rows of 128 runs each joining one pair
    st = Stimulus()
    rows = []
    pairs = [(32 * i, 32 * i + 10, 32 * i + 14, 32 * i + 24) for i in range(128)]
    rows.append([r for a, b, c, d in pairs for r in ((a, b), (c, d))])
    rows.append([r for a, b, c, d in pairs for r in ((a, b), (c, d))])
    rows.append([(a, d) for a, b, c, d in pairs])
    rows.append([r for a, b, c, d in pairs for r in ((a, b), (c, d))])
    rows.append([(a, d) for a, b, c, d in pairs])
    # each run now joins two different blobs from two neighbouring pairs
    rows.append([(32 * i + 20, 32 * i + 36) for i in range(127)])
    rows.append([])
    st.frame(rows, [aperture_map(rng) for _ in rows])
    st.frame([[]])
    return st, False


def case_comb(rng):
    # comb with teeth and a new blob in each gap; the next row joins gap blob t to tooth t + 1,
    # so every run makes the previous run's label lose and the union chain grows run by run
    st = Stimulus()
    teeth = 60
    rows = []
    rows.append([(0, 64 * teeth)])
    rows.append([(64 * t, 64 * t + 8) for t in range(teeth)])
    rows.append([r for t in range(teeth) for r in ((64 * t, 64 * t + 8), (64 * t + 30, 64 * t + 38))])
    rows.append([(64 * t + 30, 64 * t + 72) for t in range(teeth - 1)])
    rows.append([(64 * t + 30, 64 * t + 72) for t in range(teeth - 1)])
    rows.append([(64 * t + 30, 64 * t + 40) for t in range(teeth - 1)])
    rows.append([])
    st.frame(rows)
    st.frame([[]])
    return st, False


def case_exhaust(rng):
    # every other row holds 120 lone runs, so each closes a row later; with results held back
    # the pool runs out on the third busy row
    st = Stimulus()
    st.hold()
    rows = []
    for i in range(8):
        if i % 2 == 0:
            off = 4 * (i % 3)
            rows.append([(32 * k + off, 32 * k + off + 5) for k in range(120)])
        else:
            rows.append([])
    rows.append([(0, 4000)])
    rows.append([(0, 100), (3000, 3100)])
    st.frame(rows)
    st.free()
    st.frame([[]])
    return st, False


def case_wide_row(rng):
    # 300 runs in one row: the last 44 find the row half full
    st = Stimulus()
    rows = []
    rows.append([(40 * k, 40 * k + 20) for k in range(100)])
    rows.append([(4 * k, 4 * k + 1) for k in range(300)])
    rows.append([(40 * k, 40 * k + 20) for k in range(100)])
    rows.append([])
    st.frame(rows)
    st.frame([[]])
    return st, False


def case_saturate(rng):
    st = Stimulus()
    rows = [[(0, WIDTH - 1)] for _ in range(20)]
    rows.append([(0, 10)])
    rows.append([])
    st.frame(rows, [aperture_map(rng) for _ in rows])
    st.frame([[]])
    return st, False


def case_churn(rng):
    # Each period opens 192 blobs, merges them in pairs and closes them, so 96 merge losers
    # come back every period and a pool that kept them would run dry in the second period.
    # Two empty rows give the result reader time to release the 96 closed labels.
    st = Stimulus()
    rows = []
    for _ in range(6):
        rows.append([r for k in range(96) for r in ((40 * k, 40 * k + 9), (40 * k + 14, 40 * k + 22))])
        rows.append([(40 * k + 5, 40 * k + 18) for k in range(96)])
        rows.append([])
        rows.append([])
    st.frame(rows)
    st.frame([[]])
    return st, False


def case_row_start_union(rng):
    # A union at the start of a row makes a label lose while the find for its other arm is
    # still in flight. The leading runs shift that find against the union cycle by cycle.
    st = Stimulus()
    for lead in range(16):
        for gap in (1, 2, 3, 5, 8):
            dummies = [(6 * j, 6 * j + 2) for j in range(lead)]
            o = 6 * lead + 4
            arm2 = o + 6 + gap
            rows = [
                dummies + [(o, o + 2), (o + 4, arm2 + 1)],
                dummies + [(o, o + 2), (o + 4, o + 5), (arm2, arm2 + 1)],
                dummies + [(o, o + 5), (arm2, arm2 + 1)],
                dummies + [(o, arm2 + 1)],
                [],
            ]
            st.frame(rows)
    st.frame([[]])
    return st, False


def case_comb_far(rng):
    # combs of 4 to 64 one-pixel teeth under a bar, whose closing row holds one run at pixel 4,080, so the teeth
    # must be passed while the row is scanned and the comb closes right at that row end
    st = Stimulus()
    for teeth, left in ((4, 0), (9, 333), (32, 1000), (64, 500)):
        rows = []
        rows.append([(left, left + 4 * teeth)])
        rows.append([(left + 4 * k, left + 4 * k) for k in range(teeth)])
        rows.append([(4080, 4085)])
        rows.append([])
        st.frame(rows)
    st.frame([[]])
    return st, False


def case_throughput(rng):
    # 40 rows of 128 openings, every run continuing its blob, paced at 512 cycles a row
    st = Stimulus()
    rows = []
    for i in range(40):
        rows.append([(32 * k + (i % 3), 32 * k + 20 + (i % 5)) for k in range(128)])
    rows.append([])
    st.frame(rows, [aperture_map(rng) for _ in rows])
    st.frame([[]])
    return st, True


def case_throughput_streaks(rng):
    # 128 openings split by streaks into 256 runs, then rows that join the halves again
    st = Stimulus()
    rows = []
    for i in range(32):
        if i % 2 == 0:
            rows.append([r for k in range(128) for r in ((32 * k, 32 * k + 9), (32 * k + 12, 32 * k + 22))])
        else:
            rows.append([(32 * k, 32 * k + 22) for k in range(128)])
    rows.append([])
    st.frame(rows, [aperture_map(rng) for _ in rows])
    st.frame([[]])
    return st, True


CASES = {
    "random": case_random,
    "backpressure": case_backpressure,
    "ushape": case_ushape,
    "merge_all": case_merge_all,
    "comb": case_comb,
    "exhaust": case_exhaust,
    "wide_row": case_wide_row,
    "saturate": case_saturate,
    "churn": case_churn,
    "row_start_union": case_row_start_union,
    "comb_far": case_comb_far,
    "throughput": case_throughput,
    "throughput_streaks": case_throughput_streaks,
}


# Most cycles from a row end taken to the first close after it, for cases that bound it
CLOSE_LATENCY = {"comb_far": 2}

# Cases in which the row-above runs left to pass must limit run_cut's take
LIMITED = {"comb_far"}


# BUILD AND RUN

def build(build_dir, kit, rtl_dir):
    rtl = [os.path.join(rtl_dir, f) for f in (
        "sram_2p_512x32.sv", "sram_2p_256x16.sv", "sram_1p_256x64.sv", "clk_gate.sv",
        "label_pick.sv", "label_first3.sv", "label_combine.sv", "run_label.sv", "blob_acc.sv")]
    tb = [os.path.join(HERE, "run_label_tb.sv")]
    if kit:
        pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        sram = os.path.join(pdk, "sg13g2_sram", "verilog")
        models = [os.path.join(sram, m) for m in (
            "RM_IHPSG13_2P_512x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
            "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
            "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
        models.append(os.path.join(pdk, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"))
        models.append(os.path.join(pdk, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"))
        out = os.path.join(build_dir, "label_tb_kit.vvp")
        cmd = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DKIT_MODELS", "-o", out, "-s", "run_label_tb"] + models + rtl + tb
    else:
        out = os.path.join(build_dir, "label_tb.vvp")
        cmd = ["iverilog", "-g2012", "-o", out, "-s", "run_label_tb",
               os.path.join(HERE, "label_models.sv")] + rtl + tb
    res = subprocess.run(cmd, capture_output=True, text=True)
    if res.returncode:
        sys.exit(res.stdout + res.stderr)
    return out


def simulate(binary, stim_path):
    res = subprocess.run(["vvp", "-n", binary, "+stim=" + stim_path], capture_output=True, text=True,
                         timeout=1200)
    return res.stdout + res.stderr


def check_case(name, binary, build_dir, seed):
    rng = random.Random(seed)
    stim, paced = CASES[name](rng)
    stim_path = os.path.join(build_dir, name + ".stim")
    write_stim(stim, stim_path)
    model = Model()
    model.run(stim)
    log = simulate(binary, stim_path)
    with open(os.path.join(build_dir, name + ".log"), "w") as f:
        f.write(log)

    got = []
    info = {}
    errors = []
    for line in log.splitlines():
        parts = line.split()
        if not parts:
            continue
        if parts[0] == "RES":
            v = [int(p) for p in parts[1:]]
            got.append(tuple(v[1:10]))
            if v[10] or v[11]:
                errors.append("reserved feature bits set: " + line)
        elif parts[0] == "INFO":
            info[parts[1]] = int(parts[2])
        elif parts[0] == "ERROR":
            errors.append(line)
    expected = collections.Counter(model.results)
    seen = collections.Counter(got)
    missing = expected - seen
    extra = seen - expected
    if "done" not in info:
        errors.append("simulation did not finish")
    if missing:
        errors.append("%d expected results missing, e.g. %s" % (sum(missing.values()), list(missing)[:3]))
    if extra:
        errors.append("%d unexpected results, e.g. %s" % (sum(extra.values()), list(extra)[:3]))
    if info.get("overflow", -1) != model.drops:
        errors.append("label overflow pulses %s, expected %d" % (info.get("overflow"), model.drops))
    if name in CLOSE_LATENCY and info.get("lat_max", 0) > CLOSE_LATENCY[name]:
        errors.append("a close left %s cycles after its row end, %d allowed" % (info["lat_max"], CLOSE_LATENCY[name]))
    if name in LIMITED and info.get("limit_cycles", 0) == 0:
        errors.append("the labeler never limited run_cut's take, with teeth of the row above passed behind the scan")
    if paced and info.get("late", 0) > 16:
        errors.append("runs taken up to %d cycles late" % info["late"])
    summary = ("results %d, drops %d, close latency %s..%s, late %s, find reads %s (extra %s), scan passes %s, "
               "limit cycles %s") % (
        len(got), model.drops, info.get("lat_min"), info.get("lat_max"), info.get("late"),
        info.get("max_reads"), info.get("extra_reads"), info.get("scan_passes"), info.get("limit_cycles"))
    return errors, summary


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--kit", action="store_true", help="use the kit SRAM and clock gate models")
    ap.add_argument("--build", default=os.path.join(ROOT, "build", "label", "tb"))
    ap.add_argument("--seed", type=int, default=1)
    ap.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder, for checking a changed copy")
    ap.add_argument("cases", nargs="*")
    args = ap.parse_args()
    os.makedirs(args.build, exist_ok=True)
    binary = build(args.build, args.kit, args.rtl)
    names = args.cases or list(CASES)
    passed = 0
    failed = 0
    for name in names:
        errors, summary = check_case(name, binary, args.build, args.seed)
        if errors:
            failed += 1
            print("FAIL %s: %s" % (name, summary))
            for e in errors:
                print("    " + e)
        else:
            passed += 1
            print("PASS %s: %s" % (name, summary))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
