# Reported faults in the planted-fault table

Rows of `tests/mutants/table.json` whose status is `reported` were added
for a one-line fault reported against the design, together with the test
that catches it. `python3 scripts/mutants.py run <id>` applies a row to a
copy of the tree and runs its check there, and CI runs every row.

## Rows 7 and 8: the read-ahead's wait for the command register

The fault inverts the test in the read-ahead's command state of
`rtl/lane/lane.sv` (`if (!grant_read)` for `if (grant_read)`). A read
that finds the shared command register taken then moves on to the next
line without its read command, and the line's descriptor is never
queued. A read granted at once leaves the state only a clock later, so
the fault shows only when the read finds the register taken.

No lane or pair case brought a read to a taken register, because the DMA
model took every command in its first clock and the read of line t + 4
comes four or more clocks after the write-back command of line t. We
gave the DMA model a command delay (`command_delay`, clocks a command
waits in the lane's register before `cmd_ready` takes it) and added
`slow_commands` to both sets. The lane's bound checker also gained a
rule that a lookup which finds its entry valid is followed by that
line's read command before the next lookup, unless a table clear, a
flush or a frame start comes first.

| | Before (36eb01a) | After (e84b6d0) |
| --- | --- | --- |
| `tests/lane/run.sh` with the fault | 66 of 66 pass | `slow_commands` fails: `PROTOCOL ERROR at 6553: line 2 looked up before the read command of line 1`, then `timed out at 2000001 cycles` |
| `tests/pair/run.sh` with the fault | 126 of 126 pass | `slow_commands` fails in all four parts: `timed out at 400001 cycles`, `frame 1 (pair frame 1): no statistics payload from the left lane after 0 mask lines` |
| reads behind a write-back command, without the fault | 0 in every case | 52 in the lane case (24 clocks of delay), 35 and 36 in the pair's lanes (8 clocks) |
| `scripts/mutants.py run 7 8` | rows absent | both caught |

The lane set passes 69 of 69 and the pair set 130 of 130 without the
fault. The pair case run with the delay at 0 fails its cover check
(`the case never showed: read_behind_write_left, read_behind_write_right`).
Two planted faults show the new rule failing: `skip_read` on
`steady_64x16` (a valid entry taken for a learned line) and `late_read`
on `size_at_lookup` (reads granted after a clear). A read granted in the
very clock of a clear request still shows on the port a clock later, and
the rule accepts that one read.

At 24 clocks of delay the lane testbench's code-2 check failed
(`code 2 for the write at bank 0 row 0 before its word 0 of 43 was
written`) with no fault in the RTL. The lane may queue write words while
its command still waits for `cmd_ready`, and the check collected words
only from the command's handshake. It now collects them from the clock
the command first shows, and `slow_commands` must show such words (80 in
its run).

Not covered: a read that meets a write-back granted in its own clock.
The testbenches count it, and it is 0 in every lane and pair case. The
pair testbench has no bound protocol checker, so it catches the fault
only through the hang that follows. The top level was not run with a
command delay.
