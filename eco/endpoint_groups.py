#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_groups.py : failing endpoints by unit and path class
# ----------------------------------------------------------------------------
import re
import sys

# Path classes, first match wins: (name, endpoint pattern, startpoint pattern)
CLASSES = [
    ("reset_recovery",  r"/RESET_B$",                    r"u_rst_"),
    ("fft_twiddle",     r"^g_eng\[\d\]\.u_eng\.",        r"^u_fft_ctrl\.eng_op_twiddle"),
    ("fft_butterfly",   r"^g_eng\[\d\]\.u_eng\.",        r""),
    ("bank_from_fft",   r"^u_cube\.u_bank_\d+\.",        r"^u_fft_ctrl\."),
    ("bank_from_ingest", r"^u_cube\.u_bank_\d+\.",       r"^u_ingest\."),
    ("bank_from_bf",    r"^u_cube\.u_bank_\d+\.",        r"^u_bf\."),
    ("bank_other",      r"^u_cube\.u_bank_\d+\.",        r""),
    ("read_crossbar",   r"^u_cube\.u_xbar_read\.",       r""),
    ("sram_pins",       r"^u_cube\..*(A_|B_)[A-Z_]+",    r""),
    ("bf_calibrate",    r"^u_bf\.u_calibrate\.",         r""),
    ("bf_twiddle",      r"^u_bf\.g_twiddle\[\d\]\.",     r""),
    ("bf_search",       r"^u_bf\.u_search\.",            r""),
    ("trk_update",      r"^u_trk\.track_",               r"^u_trk\.step"),
    ("trk_associate",   r"^u_trk\.",                     r""),
    ("ingest_gain",     r"^u_ingest\.in_data",           r"^u_ingest\.gain"),
]


def unit(name):
    head = name.split(".")[0]
    return head if "/" not in head else "(top)"


def path_class(end, start):
    for name, end_pattern, start_pattern in CLASSES:
        if re.search(end_pattern, end) and re.search(start_pattern, start):
            return name
    return "other_" + unit(end)


def read(path):
    rows = []
    try:
        handle = open(path)
    except OSError as error:
        sys.exit(f"FAIL: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[0] not in ("max", "min"):
                sys.exit(f"FAIL: {path}:{number}: unparsed line")
            side, slack, end, start = fields[0], float(fields[1]), fields[2], fields[3]
            rows.append((side, slack, end, start))
    return rows


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: endpoint_groups.py ENDPOINTS.tsv [GROUPED.tsv]")
    rows = read(sys.argv[1])
    groups = {}
    for side, slack, end, start in rows:
        key = (side, unit(end), path_class(end, start))
        entry = groups.setdefault(key, [0, float("inf"), 0.0, end])
        entry[0] += 1
        entry[2] += slack
        if slack < entry[1]:
            entry[1], entry[3] = slack, end
    print(f"{'check':6} {'unit':12} {'class':18} {'endpoints':>9} {'worst ns':>9} {'total ns':>9}  worst endpoint")
    for key, (count, worst, total, end) in sorted(groups.items(), key=lambda item: item[1][1]):
        print(f"{key[0]:6} {key[1]:12} {key[2]:18} {count:9d} {worst:9.3f} {total:9.3f}  {end}")
    print(f"{'all':6} {'':12} {'':18} {len(rows):9d} "
          f"{min((row[1] for row in rows), default=0.0):9.3f} {sum(row[1] for row in rows):9.3f}")
    if len(sys.argv) > 2:
        with open(sys.argv[2], "w") as out:
            for side, slack, end, start in sorted(rows, key=lambda row: row[1]):
                if side == "max":
                    out.write(f"{path_class(end, start)}\t{end}\n")


if __name__ == "__main__":
    main()
