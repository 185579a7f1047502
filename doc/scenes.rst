Acceptance scenes
=================

Every test of the lanes, the model and the top-level testbench takes its
luma frames from one generator, ``tests/cases/scenes.py``. It reads the
scene definitions in ``tests/cases/scenes.json`` and renders any frame size
and frame count from them, so CI uses short frames (64 by 16 or 128 by 24)
and release runs use 1280 by 720 or 1920 by 1080. Frames are 8-bit luma in
video range, 16 to 235 after clipping. Full-size frames are generated when
a run needs them and are never committed.

The scenes follow the acceptance list of the requirements and ordinary
camera figures. None of their parameters was adjusted to what the model
or the coding makes of them.

Rendering
---------

A frame is built in floating point in four steps and then rounded to the
nearest integer and clipped to 16 to 235.

1. The background is a street: a sky that darkens toward the horizon, a
   row of buildings of random width, height and shade with lit or dark
   windows, a sidewalk, a road with a curb line and lane dashes, and a
   verge. Each region gets its own amount of 1/f texture (standard
   deviation 1.2 grey levels in the sky, 3 on buildings, 4 on the
   sidewalk and verge, 5 on the road), the ground gets a fine static grain
   of 2 grey levels, and a lens falloff of 12% darkens the corners. The
   background stays between 24 and 215. Its layout comes from the scene's
   seed, so the same street is seen at every size.
2. Objects are painted over it with exact area coverage at their edges. A
   box or ellipse either has its own level, shaded from 8% above that
   level at the top to 8% below it at the base, or adds a contrast to
   whatever it covers (a shadow or a faint pedestrian).
3. Illumination changes scale the result (below).
4. Sensor noise is added. Its variance in grey levels squared is

   ::

       sigma^2(Y) = 2.0^2 + 0.02 * max(Y - 16, 0)

   that is Gaussian read noise of 2.0 grey levels and a shot-noise term
   that grows with the signal. For example sigma is 2.0 at black, 2.5 at
   mid-grey (126) and 2.9 at white. Rounding adds 1/12 grey level squared
   on top.

Positions and sizes in the definitions are fractions of the frame width
and height, and no object is drawn smaller than 2 pixels. Times are
fractions of the run, so frame ``n`` of an ``N``-frame run is at time
``n / (N - 1)``. A 16-frame CI run therefore shows the same story as a
300-frame release run, only faster, and every object that crosses the
frame in the long run also crosses it in the short one.

Scenes
------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Scene
     - Content
     - Meant to exercise
   * - ``sensor_noise``
     - static street, noise only
     - steady-state mixtures, the noise estimate, the coded ratio on a
       noisy textured background, the noise-figure check
   * - ``moving_objects``
     - eight objects: a dark car and a cyclist crossing fast, a bright van
       crossing the other way, a car that drives in and parks at time
       0.36, a pedestrian of contrast +7 (about three noise sigmas), a
       slow walker that moves 8% of the width over the run, a large cloud
       shadow of contrast -5 and a small bird
     - component creation and reordering, the hysteresis match and the
       surrounding check at object edges, a parked object turning into
       background, low-contrast detection, the threshold
   * - ``illumination``
     - street lights switched on at time 0.5 (``Y' = 16 + 1.25 (Y - 16) +
       8`` on the whole frame), and a sunlit facade brightening by 28 grey
       levels over the whole run, with two objects
     - the sudden-illumination flag and the weight raise, slow adaptation
       of the one-LSB mean step
   * - ``unplugged``
     - two crossing vehicles, camera unplugged mid-line at time 0.3 for
       three frame periods and at the start of a frame at time 0.85 for
       one
     - camera timeout, abandoned frames, model freeze and relearning,
       the other cameras keeping their rate
   * - ``drifting_clocks``
     - a cyclist and a parking car, camera clock offset by -46 ppm with
       0.8 ppm/s drift and a 30 ppm, 2 s wander, four short dropouts
     - the camera-to-lane FIFO at the extremes of clock drift, line
       validation after lost samples and a lost EAV
   * - ``incompressible``
     - every pixel of every frame an independent uniform draw over 16 to
       235, no sensor noise added
     - stored mixture parameters that are uncorrelated from pixel to
       pixel, raw lines, skipped write-back and its counters
   * - ``binary_noise``
     - every pixel of every frame 16 or 235 with equal chance, drawn
       afresh each frame
     - the largest noise variance that the homogeneity test still accepts
       (NV about 184,000, above 16 bits) in the statistics payload
   * - ``seam_columns``
     - noise-free street, then one column at a time (seam - 2, seam - 1,
       seam, seam + 1) stepped by 90 grey levels for a group of frames
     - the absolute differences that the seam link carries for the 3x3
       filters in both directions
   * - ``seam_churn``
     - street with noise, the eight columns seam - 4 to seam + 3 jumping
       between four levels every frame
     - the pre-update first component sent across the seam while
       components are created, reordered and reset on both sides

Every scene has its own seed and its own camera clock offset (between -46
and +41 ppm), so any four of them on the four receivers drift against each
other.

Seam scenes
~~~~~~~~~~~

The seam column defaults to half the width and can be given (``--seam``),
so the seam scenes run at any size, for example 128 wide with the seam at
64. The specification requires half the dual1080 width to be a multiple of 320,
so the RTL runs them at 640 or 1920 wide, and the model can run them at
any width. Objects of ``moving_objects`` cross the middle of the frame, so that
scene also sends moving edges across the seam in dual1080.

In ``seam_columns`` the run is split into five equal groups of frames, the
first undisturbed (with any remainder of the division). In each later
group one column is raised by 90 grey levels, or lowered by 90 where that
would pass 235. The scene has no sensor noise, so the difference against a
background learned in the first group is zero everywhere except that
column.

In ``seam_churn`` a band pixel with background ``B`` takes one of the
levels

::

    L[k] = 16 + ((B - 16) + 55 k) mod 220        k = 0 .. 3

Frame 0 shows ``L[0] = B`` everywhere. In every later frame each band pixel
draws a new level, never the one it showed before, with weights 0.4, 0.3,
0.2 and 0.1 for ``k`` = 0 to 3, so the background returns often and the
rare levels keep resetting the weakest component. Any two levels are at
least 55 grey levels apart, which is beyond the level-2 reach of a new
component (3.5 times 10.1).

Timing events
-------------

The camera model of the testbench takes each scene's timing from
``scene.json``. The events are in camera time: the camera's own frame and
line timing runs on through a dropout or an unplug, so the samples in it
are lost, and frame ``n`` of ``frames.u8`` is always the frame the camera
sends in its ``n``-th frame period.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Field
     - Meaning
   * - ``clock``
     - ``offset_ppm``, ``drift_ppm_per_s``, ``wander_ppm`` and
       ``wander_period_s``. The pixel clock is 74.25 MHz times
       ``1 + ppm(t) / 10^6`` with ``ppm(t) = offset + drift t + wander
       sin(2 pi t / period)``, ``t`` in seconds from the first frame at 30
       frames per second (``clock_ppm`` in the generator)
   * - ``dropouts``
     - ``frame``, ``line``, ``column`` and ``length``: the clock stops at
       that sample for ``length`` sample periods and then runs again
   * - ``unplugs``
     - ``frame``, ``line``, ``column``, ``periods`` and ``return_frame``:
       the clock stops at that sample and comes back ``periods`` frame
       periods later at the same line and column, in ``return_frame``
   * - ``dropout_limit_samples``
     - every dropout is shorter than this (128)

Lines and columns count active video from 0. A column equal to the width
is the first sample after the active line, so a dropout there loses the
EAV. Dropouts are kept below 128 samples (1.72 us, 155 lane clocks)
because the reset timeout of ``RX_CONTROL`` is 4 units of 64 lane clocks.
A timer that counts in whole units can fire after 192 lane clocks (158
samples), so 128 samples stays clear of it, and a dropout is never taken
for a lost camera.

``unplugged`` needs at least 8 frames to keep its two unplugs apart and
``seam_columns`` at least 5, one per group. Shorter runs are refused.

Files and use
-------------

::

    python3 tests/cases/scenes.py moving_objects --width 128 --height 24 --frames 16 --out build/scenes/mo
    python3 tests/cases/scenes.py seam_churn --width 128 --height 24 --frames 16 --seam 64 --out build/scenes/sc
    python3 tests/cases/scenes.py --list

The command writes two files into the output folder.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - File
     - Contents
   * - ``frames.u8``
     - raw ``uint8`` luma, frame by frame, each frame line by line, each
       line column by column, ``frames * height * width`` bytes
   * - ``scene.json``
     - scene name, size, frame count, seed, frame rate, the noise figures
       (``null`` where no noise is added), the objects with their size in
       pixels and first, last and parked frames, the illumination step
       frame and ramp region, the seam plan, the timing events and the
       SHA-256 of ``frames.u8``

From Python, ``generate(name, width, height, frames, seam_column=None)``
returns the frames as a ``[frames, height, width]`` ``uint8`` array and
the same description as a dictionary, and ``list_scenes()`` returns the
scene names. The module imports as ``tests.cases.scenes`` or from its file
path.

Each scene draws its layout, its noise and its seam levels from three
streams of a NumPy ``Generator`` seeded with the scene's fixed seed, so
the same call gives the same bytes. NumPy does not promise the same
streams across releases, so checksums are compared within one
installation, and the model and the testbench always read the same files.
Generation takes about 2 s for 30 frames of 1280 by 720 and 2 to 5 s for
30 frames of 1920 by 1080 on one core. A run holds all its frames in
memory, about 620 MB for 300 frames of 1920 by 1080.

Tests
-----

``python3 -m pytest -q tests/cases`` checks that every scene is
deterministic and in range at several sizes, that the sensor noise of
``sensor_noise`` measured over 32 frames of 128 by 24 matches the stated
figures (read sigma within 8%, shot gain within 25% plus 0.002, from a
line fitted to the temporal variance against the mean of each unclipped
pixel), and that the same check rejects frames rendered with a read sigma
of 1.5 or 3.0 or a shot gain of 0 or 0.05. It also checks that the
illumination step falls on the stated frame and nothing else jumps, that
the seam scenes change exactly their stated columns at 1920, 640 and 128
wide, that the parked car stays put, that the incompressible scene has no
correlation across pixels or frames, and that the timing events fall
inside the frame at every size.
