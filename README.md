# kokkola-bgs

Background subtraction for surveillance recorders on one LFE5U-85F
(grade 8, CABGA756). One SystemVerilog source builds two images: quad720,
four 720p30 cameras with one lane each, and dual1080, two 1080p30 cameras
each split across a pair of lanes. Every lane keeps a three-component
Gaussian mixture per luma pixel in its own SDRAM, coded losslessly, and
sends motion masks and frame statistics over RGMII. A host reads and
writes registers over SPI.

## Documents

| Document | Contents |
| --- | --- |
| [doc/specification.rst](doc/specification.rst) | algorithm in fixed point, stored state, coded line, line-slot protocol, split, rates, clocks, resets |
| [doc/interface.rst](doc/interface.rst) | board ports, shell-to-lane ports, packets, register map |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/lane.rst](doc/lane.rst) | lane structure |
| [doc/scenes.rst](doc/scenes.rst) | acceptance scenes |

## Testing

The CI check set runs with

    make test

It prints one line per check and closes with a count of passed and
failed checks. `.ci/run` installs what the checks need and calls it.
Build output goes to `build/`.

## Status

Work in progress. What is met and what is open is listed below, each
figure with the run it comes from.

### Known issues

- Most units are not built yet.
