# Reported faults in the planted-fault table

Rows of `tests/mutants/table.json` whose status is `reported` were added
for a one-line fault reported against the design, together with the test
that catches it. `python3 scripts/mutants.py run <id>` applies a row to a
copy of the tree and runs its check there; CI runs every row.

## Rows 7 and 8: the read-ahead's wait for the command register

Fault: in `rtl/lane/lane.sv`, the read-ahead's command state takes
`if (!grant_read)` for `if (grant_read)`. A read that finds the shared
command register taken then moves to the next line without its read
command, and the line's descriptor is never queued. A read granted at
once only leaves the state a clock later, so the fault shows only when
the read finds the register taken.

Before the new cases, on 36eb01a with the fault in place, `tests/pair/run.sh`
passed 126 of 126 checks and `tests/lane/run.sh` 66 of 66. No case of
either set ever brought a read to a taken register: the cover that counts
it is 0 in every case but the two new ones, and the pair case run with
the command delay set to 0 fails its cover check
(`the case never showed: read_behind_command_left, read_behind_command_right`).

The new cases, `slow_commands` in both sets, have the DMA model leave
every command in the lane's register for eight clocks. The counts below
and the failing lines are from `tests/lane/run.sh`, `tests/pair/run.sh`
and `scripts/mutants.py run 7 8` on the tree of the commit that added
this record.

| Row | Check | Reads that found the register taken | With the fault |
| --- | --- | --- | --- |
| 7 | pair | 38 (left lane), 39 (right lane) | `timed out at 400001 cycles`; `frame 1 (pair frame 1): no statistics payload from the left lane after 0 mask lines` in all four parts |
| 8 | lane | 56 | `PROTOCOL ERROR at 6537: line 2 looked up before the read command of line 1`, then `timed out at 2000001 cycles` |

The lane's bound checker (`tests/lane/protocol_assertions.sv`) gained the
rule that reports row 8 first: a lookup that finds an entry valid is
followed by that line's read command before the next lookup, unless a
table clear, a flush or a frame start comes first. A planted fault that
takes a valid entry for a learned line (`skip_read` on `steady_64x16`) is
reported by it. A read granted in the clock of a table clear still shows
on the port a clock later, as in `size_at_lookup`, and the rule accepts it.
