#!/usr/bin/env python3
# ============================================================================
# planted.py    Planted faults in copies of alz_host for tb_host
# ============================================================================
import pathlib
import subprocess
import sys

# Name, line as written, line as planted, test that must fail
FAULTS = [
    ("link_reset",
     "assign link_reset = rst && !link_keep;",
     "assign link_reset = rst;",
     "soft reset, slow host"),
    ("input_hold",
     "assign input_hold = rst || soft_pending || link_keep;",
     "assign input_hold = rst;",
     "soft reset, slow host"),
    ("wait_per_word",
     "POST_SOFT, POST_EXT: post_go = !result_open || post_expired;",
     "POST_SOFT, POST_EXT: post_go = !result_open || host_expired;",
     "reset wait bound"),
    ("slot_status",
     "slots_loaded[read_address[4:0]]};",
     "slot_info[read_address[4:0]][0]};",
     "slot status after a store write"),
    ("pass_count",
     "pass_count    <= pass_count + 1'b1;",
     "pass_count    <= pass_count == '1 ? pass_count : pass_count + 1'b1;",
     "pass count wrap"),
]


def main():
    root = pathlib.Path(sys.argv[1])
    build = pathlib.Path(sys.argv[2])
    tb = root / "tb/host"
    rtl = root / "rtl"
    source = (rtl / "host/alz_host.sv").read_text()
    missed = []

    for name, line, planted, test in FAULTS:
        if source.count(line) != 1:
            print(f"planted {name}: the line is found {source.count(line)} times, not once")
            missed.append(name)
            continue
        folder = build / name
        folder.mkdir(parents=True, exist_ok=True)
        copy = folder / "alz_host.sv"
        copy.write_text(source.replace(line, planted))

        sources = [rtl / "alz_pkg.sv", rtl / "common/alz_sync.sv", rtl / "common/alz_reset_sync.sv",
                   rtl / "common/alz_async_fifo.sv", rtl / "host/alz_bridge.sv", copy,
                   tb / "tb_bridge_pads.sv", tb / "tb_host_top.sv", tb / "tb_host.cpp", tb / "bridge_model.cpp"]
        build_log = folder / "build.log"
        with build_log.open("w") as log:
            built = subprocess.run(
                ["verilator", "-Wall", "-Wno-fatal", "--x-assign", "unique", "--x-initial", "unique", "-O2",
                 "-CFLAGS", "-O2 -std=c++17", "--cc", "--exe", "--build", "-j", "2", "--public-flat-rw",
                 str(tb / "lint.vlt"), "--Mdir", str(folder / "obj"), "--top-module", "tb_host_top",
                 "-CFLAGS", f"-I{tb}"] + [str(s) for s in sources],
                stdout=log, stderr=subprocess.STDOUT).returncode
        if built != 0:
            print(f"planted {name}: build failed, see {build_log}")
            missed.append(name)
            continue

        run_log = folder / "run.log"
        with run_log.open("w") as log:
            status = subprocess.run([str(folder / "obj/Vtb_host_top")], stdout=log,
                                    stderr=subprocess.STDOUT).returncode
        failures = [l for l in run_log.read_text().splitlines() if l.startswith(f"FAIL [{test}]")]
        if status != 0 and failures:
            print(f"planted {name}: caught, {len(failures)} failures in '{test}', first: {failures[0]}")
        else:
            print(f"planted {name}: NOT caught (exit {status}, {len(failures)} failures in '{test}')")
            missed.append(name)

    if missed:
        print("host-planted: missed " + ", ".join(missed))
        return 1
    print(f"host-planted: all {len(FAULTS)} planted faults caught")
    return 0


if __name__ == "__main__":
    sys.exit(main())
