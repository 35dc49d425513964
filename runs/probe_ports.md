<!-- ======================================================================== -->
<!-- probe_ports.md    Probe port of the extension array                     -->
<!-- ======================================================================== -->
# Probe port of the extension array

The extension testbench counted the match-then-mismatch exception of the
X-drop loop from eight registers of each unit, which it read through
Verilator's flattened names (`alz_ext_array__DOT__g_unit__BRA__n__KET__...`),
so a rename inside the array broke its build. Commit be87e99 gives these
registers as an `ext_probe_t` port of `alz_xdrop_unit` and a packed array of
16 of them on `alz_ext_array`. alz_core leaves the port open. The bench now
reads ports only. The front-end benches already read ports only.

Both bench Makefiles gained a names check that fails when a bench source
reads `rootp` or a flattened name. Each was seen to fail once on a copy of
its bench with one such line added:

    make -C tb/ext names BENCH_SOURCES=<copy>          names: the bench reads internal signal names
    make -f tb/front/Makefile front-names FRONT_BENCHES=<copy>
                                                       front-names: a bench reads internal signal names

## 1 Testbenches

`make tb-ext` (8 seeds, 5 score corners, the directed cases and the corrupted
run) and `make tb-front JOBS=1` passed on the tree of be87e99. On seed 1 the
bench counted 3,105 exception cycles in the units, 2,717 of them in completed
extensions, and the count of every completed extension equalled the
reference's. The bench with the old flattened names was not run again for a
side-by-side count.

## 2 Synthesis

`make synth` ran on the tree of 92dd43a (`BUILD=build/base`) and on that of
be87e99. The totals of `flow/unit_usage.py` are below.

| Tree | LUT4 | CCU2C | DPR16X4 | FF | DP16KD |
|---|---|---|---|---|---|
| 92dd43a, before | 49,775 | 3,245 | 1,623 | 43,685 | 200 |
| be87e99, probe port | 49,947 | 3,246 | 1,623 | 43,685 | 200 |

The mapped design has 172 more LUT4 and one more CCU2C, with the same
registers and memories. The per-unit counts moved in both directions (host
-208 LUT4, formatter -86, extension +202, abort_flag_sync +245), which is how
the cells are named after merging rather than where logic was added.

To see whether any probe logic survives, both trees were also run through
the coarse stage of synth_ecp5 only:

    yosys -p "read_slang -v <cells> <rtl> --top alzette_top; hierarchy -check -top alzette_top;
              synth_ecp5 -top alzette_top -nowidelut -run begin:map_ram; stat"

Both give 32,949 cells with every cell type at the same count ($mux 7,378,
$eq 2,492, $dff 1,727, DP16KD 96 among them). The probe tree has 17 more
public wires (480 bits), the open probe nets, which drive nothing. The probe
logic is therefore removed before mapping, and the 172 LUT4 come from mapping
the same logic with other net names. Equivalence of the two mapped netlists
was not checked.
