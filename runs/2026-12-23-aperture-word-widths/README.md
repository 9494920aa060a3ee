# Receive aperture against floating point

We repeated the word-width study with the receive aperture of release 1.1 on
and off. The bit-exact model and the floating-point reference read the same
channel data at full size (64 lines, 512 depths, 8 angles from -8 to +8
degrees, 2,048 samples, DECIMATION 0, default geometry, ANGLE_WEIGHT 255),
with the echo peak at 90 % of the 12-bit range and 2 LSB rms of noise. The
aperture was set to F = 1.0, 1.5 and 2.0, so APERTURE_SLOPE was 16,384, 10,923
and 8,192, with APERTURE_MIN 98 (one column pitch).

The reference takes the F-number of the design, not the rounded register, and
forms a = max(APERTURE_MIN / 16, z / 2F) in units with the same neighbour
rule, the same virtual columns and half weight at an edge. For F = 1.0, 1.5
and 2.0 with APERTURE_MIN 0, 98 and 400 its inside and edge sets are the same
as those of the fixed-point path on every pixel of the default grid. At F =
1.5 the rounding of the slope cannot move a column across the boundary on this
grid, because z / 3 in 1/16 unit is at least 1/3 away from an integer whenever
it is not one. An F-number such as 1.2345 does move 51 column-pixels of the
1,048,576 in the frame.

Besides the point and cyst phantoms of the release 1.0 study we ran a shallow
point phantom (targets at 30, 50 and 70 % of the window width and 10, 20 and
30 % of its depth), because the default targets lie where the aperture already
spans most of the array. The measures are those of the release 1.0 study, with
the same limits of 0.5 dB in CR, CNR and GCNR and one pixel in the 6 dB
widths.

## Result

Every measure is within its limit for every setting and seed, with no
saturated word. The table gives the worst absolute fixed-minus-float
difference over the six point targets and the cyst, for seeds 1 to 3, and the
misses among the 15 measures of a setting over the three seeds.

| Aperture | CR (dB) | CNR (dB) | GCNR (dB) | Width (px) | Misses |
|---|---|---|---|---|---|
| off | 0.024 | 0.004 | 0.011 | 0.068 | 0 of 45 |
| F 1.0 | 0.023 | 0.004 | 0.009 | 0.068 | 0 of 45 |
| F 1.5 | 0.013 | 0.001 | 0.081 | 0.068 | 0 of 45 |
| F 2.0 | 0.019 | 0.002 | 0.063 | 0.067 | 0 of 45 |

With the aperture off the rows match the release 1.0 record digit for digit.
The largest frame store word is 52,804 (point), 21,046 (cyst) and 55,483
(shallow) of 131,071 with the aperture off, and 42,432 on the shallow phantom
at F = 2.0. The largest I or Q word falls from 6,159 to 4,956 there.

APERTURE_MIN only matters while z / 2F is below it, which at 98 means the
first 7, 10 and 13 depths at F = 1.0, 1.5 and 2.0. No target or cyst pixel
lies there, so the tables are the same digit for digit with APERTURE_MIN 0, 49
and 98. We kept 98. With 0 the first 2, 3 and 4 depth rows hold pixels with no
column at all (128, 192 and 224 pixels, with zero channel sums), and 49, half
a pitch, gives a column to every line position within the array. With 98 every
line has at least two columns inside, except lines 0 and 63, which lie 25/16
units outside the end columns and keep one.

At -20 dB and -40 dB input, with the specified shifts 6/19 and ANGLE_WEIGHT
255, the worst differences stay within the limits:

| Aperture | Level | CR (dB) | CNR (dB) | GCNR (dB) | Width (px) | Largest I/Q |
|---|---|---|---|---|---|---|
| off | -20 dB | -0.02 | -0.00 | -0.02 | -0.07 | 626 |
| F 1.0 | -20 dB | -0.02 | -0.00 | -0.03 | -0.07 | 626 |
| F 1.5 | -20 dB | -0.02 | -0.01 | -0.04 | -0.07 | 626 |
| F 2.0 | -20 dB | -0.03 | -0.00 | +0.04 | -0.08 | 626 |
| off | -40 dB | -0.05 | -0.07 | -0.01 | -0.14 | 63 |
| F 1.0 | -40 dB | -0.05 | -0.08 | -0.01 | -0.14 | 63 |
| F 1.5 | -40 dB | -0.10 | -0.11 | +0.03 | -0.14 | 63 |
| F 2.0 | -40 dB | -0.18 | -0.10 | -0.10 | -0.15 | 63 |

## Floating-point measures

For users, the float measures of seed 1 by setting:

| Phantom | Measure | off | F 1.0 | F 1.5 | F 2.0 |
|---|---|---|---|---|---|
| point 1 (-39, 307 u) | lateral width (px) | 13.132 | 13.136 | 14.078 | 15.315 |
| point 2 (0, 511 u) | lateral width (px) | 22.033 | 22.033 | 22.033 | 22.050 |
| point 3 (39, 715 u) | lateral width (px) | 30.187 | 30.187 | 30.187 | 30.199 |
| shallow 1 (-39, 102 u) | lateral width (px) | 5.117 | 7.066 | 8.679 | 10.853 |
| shallow 2 (0, 204 u) | lateral width (px) | 8.774 | 8.802 | 9.793 | 11.558 |
| cyst | CR (dB) | 19.898 | 19.875 | 19.201 | 15.877 |
| cyst | CNR | 1.773 | 1.774 | 1.782 | 1.509 |
| cyst | GCNR | 0.876 | 0.874 | 0.880 | 0.763 |

The axial widths move by less than 0.2 px (5.36 to 5.68 px in every setting).
Seeds 2 and 3 give cyst CR of 19.04, 18.99, 18.14 and 14.35 dB and 21.65,
21.63, 20.44 and 16.51 dB for off, F 1.0, 1.5 and 2.0, and GCNR falls from
0.84 to 0.70 and from 0.90 to 0.78.

The aperture widens the lateral response wherever it is narrower than the
array. At 102 u the width goes from 5.1 px without it to 7.1, 8.7 and 10.9 px
at F = 1.0, 1.5 and 2.0, and at F = 2.0 the cyst loses 4.0 to 5.1 dB of CR
over the three seeds. The phantom has no element directivity, no attenuation
and no noise beyond the channel noise, so it shows what a narrower aperture
costs and nothing of what it is meant to gain.

## End lines at shallow depth

The profile is the mean envelope per line over depths 2 to 4 (z of 4 to 8
units) of a uniform speckle phantom, over 16 seeds, at F = 1.0 and
APERTURE_MIN 0. The frame has 64 lines, DEPTH_START 0, 32 depths, 8 angles and
512 samples. At these depths each line has one column inside (column 0 for
lines 0 and 1, column 1 for lines 2 and 3), and that column is an edge on
every line, column 0 of line 1 because virtual column -1 is outside. The
excess is a line's level over the larger of its neighbours. With a flat
apodization of 255 on every column, which shows the aperture alone:

| Line | Fixed (dB) | Float (dB) | Fixed excess (dB) | Float excess (dB) |
|---|---|---|---|---|
| 0 | -1.59 | -1.57 | +0.71 | +0.71 |
| 1 | -2.30 | -2.29 | -0.71 | -0.71 |
| 2 | -2.21 | -2.28 | +0.08 | +0.01 |
| 3 | -2.29 | -2.35 | -0.08 | -0.08 |
| 60 | -0.71 | -0.69 | -0.71 | -0.69 |
| 61 | -1.05 | -1.10 | -0.35 | -0.42 |
| 62 | -2.54 | -2.55 | -1.48 | -1.44 |
| 63 | -2.06 | -2.08 | +0.47 | +0.47 |

The largest excess over all 64 lines is +0.79 dB (fixed, line 39) and +0.84 dB
(float, line 7), and fixed and float agree within 0.07 dB on every line. No
line sits 6 dB above its neighbours. The same model with the virtual columns
left out (column 0 of line 1 at full weight) puts line 1 at +5.72 dB over both
neighbours. With the model's Hann table:

| Line | Fixed (dB) | Float (dB) | Fixed excess (dB) | Float excess (dB) |
|---|---|---|---|---|
| 0 | zero | -52.91 | zero | -6.62 |
| 1 | zero | -46.29 | zero | -11.85 |
| 2 | -36.15 | -34.44 | -2.29 | -0.99 |
| 3 | -33.86 | -33.45 | -6.12 | -6.54 |
| 60 | -32.19 | -31.11 | -7.37 | -6.92 |
| 61 | -37.06 | -33.44 | -4.87 | -2.33 |
| 62 | -57.22 | -44.96 | -20.17 | -11.52 |
| 63 | zero | -53.42 | zero | -8.46 |

Here the largest excess is +1.22 dB (fixed) and +1.13 dB (float), at line 12.
The end columns have W = 1, so an end column that is an edge has W' = 0, and
lines 0, 1 and 63 are exactly zero in the fixed path at these depths, 46 to 53
dB below the largest line in float. Line 62 also has only its end column
inside at these depths, so what is left of it in the fixed path comes from the
next depths through the FIR, at the I/Q rounding floor, 12 dB below float. The
ends of a Hann table are already near the I/Q floor, but a host that wants the
end columns at shallow depth needs W >= 2 there.

## Rule checks

The model tests cover the rule bit for bit against a scalar rewrite of the
specification on ten random frames (random line positions, F-numbers from 0.7
to 2.0, APERTURE_MIN, masked front ends and apodization), and they cover the
three cases of the design review, a pixel with no column inside (zero sum), a
masked front end as a gap, the enable clear and APERTURE_MIN beyond the array
against release 1.0 (3,161 is the least value for which the default grid is
unchanged) and the register writes. `make fault` plants eleven faults in the
rule, the reference and the register writes, and checks that each is caught
by its test. It runs in 4 min 24 s.

The word-width study on its own is a weak check of the rule. With the edge
halving removed from the fixed path, one row misses (F 2.0 cyst CR,
+0.520 dB). With the virtual columns left out, a strict compare
(abs(dx) < a) or APERTURE_MIN ignored, the study passes. Only the bit-exact tests and the
end-line profile (limit 3 dB, half the step of an end column at full weight)
catch those.

## What was run

    python3 -m model.word_widths --apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow --levels none --output <file>
    python3 -m model.word_widths --apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow --levels none --seed 2
    python3 -m model.word_widths --apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow --levels none --seed 3
    python3 -m model.word_widths --apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow --levels none --aperture-min 0
    python3 -m model.word_widths --apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow --levels none --aperture-min 49
    python3 -m model.word_widths --apertures off,1.0,1.5,2.0 --phantoms point,cyst,shallow --output <file>
    python3 -m model.aperture_profile --output <file>
    make -C tests/model
    make -C tests/model fault

The first command gives the full-scale table in 12.9 s, the one with the level
study takes 87 s, and the profile 8.8 s, each on one process with
OPENBLAS_NUM_THREADS=4. The model tests run the full-scale study at F 1.0, 1.5
and 2.0 and the flat profile (22 passed, 0 failed, 25 s).

## Not covered

- The phantom and its limits are those of the release 1.0 study (scatterers
  in the imaging plane, no attenuation or elevation spread, linear
  interpolation in both paths, DECIMATION 0).
- Only F = 1.0, 1.5 and 2.0 were studied. Other F-numbers round the slope
  and can move a column across the boundary between the two paths.
- For z >= 2^15 the model forms inside and edge bits from the exact product
  P. Every product of such a pixel is cleared, so the image does not depend
  on them, but column_edge there is not defined by the rule.
- Dropping abs(dx_j) < 2^15 from inside_j changes no output of the model,
  because a <= 32,767 whenever z < 2^15. The test at the coordinate limit
  therefore catches an abs(dx) that wraps in 16 bits, not a missing compare.
- In the level table the variant rows 6/19 with the default ANGLE_WEIGHT and
  6/19 with ANGLE_WEIGHT 255 are now the same run, because the default became
  255 after the release 1.0 study. Only one of each is listed above.
- The RTL of the aperture was not run. See the next section for the release
  1.0 RTL with the new cases.

## Cases and the release 1.0 RTL

With the enable clear, seven cases written before and after the change (the
pixel pipeline's point, masked, short and narrow cases, the top-level short
case, and two full-size cases, one of them decimated and masked) are the same
file for file, except that registers.txt gains the writes 001e 00002aab and
001f 00000062 after FE_MASK. The printed summaries are the same too.

The release 1.0 RTL answers those two writes with BAD_ADDRESS, so the
top-level CI set on the short case (seed 1) gives 42 passed, 6 failed:

| Cases | Passed | Failed | Time |
|---|---|---|---|
| written by this model | 42 | 6 | 15 min 37 s with the build |
| the same with 0x001E and 0x001F removed | 48 | 0 | 10 min 27 s |

program_case, realign_board_reset, core_reset and spi_resets fail on the
status or read-back of 0x001E and 0x001F. phase_sweep and trace_capture_loss
fail with FE_OFFSET of front end 2 at 9 where 8 was read before, and
phase_sweep passes when run alone on the same case. We did not find the cause
of those two. They should be run again once the registers decode the new
addresses.

## Full-scale table, seed 1

| Aperture | Phantom | Measure | Float | Fixed | Difference | Within |
|---|---|---|---|---|---|---|
| off | point 1 (-39, 307 u) | axial width (px) | 5.632 | 5.636 | +0.004 px | yes |
| off | point 1 (-39, 307 u) | lateral width (px) | 13.132 | 13.108 | -0.024 px | yes |
| off | point 2 (0, 511 u) | axial width (px) | 5.678 | 5.677 | -0.001 px | yes |
| off | point 2 (0, 511 u) | lateral width (px) | 22.033 | 22.026 | -0.008 px | yes |
| off | point 3 (39, 715 u) | axial width (px) | 5.594 | 5.577 | -0.017 px | yes |
| off | point 3 (39, 715 u) | lateral width (px) | 30.187 | 30.119 | -0.068 px | yes |
| F 1.0 | point 1 (-39, 307 u) | axial width (px) | 5.632 | 5.636 | +0.004 px | yes |
| F 1.0 | point 1 (-39, 307 u) | lateral width (px) | 13.136 | 13.114 | -0.022 px | yes |
| F 1.0 | point 2 (0, 511 u) | axial width (px) | 5.678 | 5.677 | -0.001 px | yes |
| F 1.0 | point 2 (0, 511 u) | lateral width (px) | 22.033 | 22.026 | -0.008 px | yes |
| F 1.0 | point 3 (39, 715 u) | axial width (px) | 5.594 | 5.577 | -0.017 px | yes |
| F 1.0 | point 3 (39, 715 u) | lateral width (px) | 30.187 | 30.119 | -0.068 px | yes |
| F 1.5 | point 1 (-39, 307 u) | axial width (px) | 5.658 | 5.659 | +0.001 px | yes |
| F 1.5 | point 1 (-39, 307 u) | lateral width (px) | 14.078 | 14.052 | -0.026 px | yes |
| F 1.5 | point 2 (0, 511 u) | axial width (px) | 5.678 | 5.677 | -0.001 px | yes |
| F 1.5 | point 2 (0, 511 u) | lateral width (px) | 22.033 | 22.026 | -0.008 px | yes |
| F 1.5 | point 3 (39, 715 u) | axial width (px) | 5.594 | 5.577 | -0.017 px | yes |
| F 1.5 | point 3 (39, 715 u) | lateral width (px) | 30.187 | 30.119 | -0.068 px | yes |
| F 2.0 | point 1 (-39, 307 u) | axial width (px) | 5.598 | 5.596 | -0.001 px | yes |
| F 2.0 | point 1 (-39, 307 u) | lateral width (px) | 15.315 | 15.283 | -0.032 px | yes |
| F 2.0 | point 2 (0, 511 u) | axial width (px) | 5.678 | 5.677 | -0.001 px | yes |
| F 2.0 | point 2 (0, 511 u) | lateral width (px) | 22.050 | 22.048 | -0.003 px | yes |
| F 2.0 | point 3 (39, 715 u) | axial width (px) | 5.594 | 5.577 | -0.017 px | yes |
| F 2.0 | point 3 (39, 715 u) | lateral width (px) | 30.199 | 30.132 | -0.067 px | yes |
| off | cyst | CR (dB) | 19.898 | 19.908 | +0.010 dB | yes |
| off | cyst | CNR | 1.773 | 1.773 | +0.003 dB | yes |
| off | cyst | GCNR | 0.876 | 0.875 | -0.008 dB | yes |
| F 1.0 | cyst | CR (dB) | 19.875 | 19.885 | +0.010 dB | yes |
| F 1.0 | cyst | CNR | 1.774 | 1.775 | +0.003 dB | yes |
| F 1.0 | cyst | GCNR | 0.874 | 0.874 | -0.001 dB | yes |
| F 1.5 | cyst | CR (dB) | 19.201 | 19.200 | -0.001 dB | yes |
| F 1.5 | cyst | CNR | 1.782 | 1.782 | +0.000 dB | yes |
| F 1.5 | cyst | GCNR | 0.880 | 0.876 | -0.040 dB | yes |
| F 2.0 | cyst | CR (dB) | 15.877 | 15.862 | -0.016 dB | yes |
| F 2.0 | cyst | CNR | 1.509 | 1.509 | +0.000 dB | yes |
| F 2.0 | cyst | GCNR | 0.763 | 0.769 | +0.063 dB | yes |
| off | shallow 1 (-39, 102 u) | axial width (px) | 5.455 | 5.455 | +0.000 px | yes |
| off | shallow 1 (-39, 102 u) | lateral width (px) | 5.117 | 5.111 | -0.006 px | yes |
| off | shallow 2 (0, 204 u) | axial width (px) | 5.388 | 5.394 | +0.006 px | yes |
| off | shallow 2 (0, 204 u) | lateral width (px) | 8.774 | 8.770 | -0.004 px | yes |
| off | shallow 3 (39, 307 u) | axial width (px) | 5.632 | 5.635 | +0.004 px | yes |
| off | shallow 3 (39, 307 u) | lateral width (px) | 13.132 | 13.121 | -0.011 px | yes |
| F 1.0 | shallow 1 (-39, 102 u) | axial width (px) | 5.542 | 5.546 | +0.004 px | yes |
| F 1.0 | shallow 1 (-39, 102 u) | lateral width (px) | 7.066 | 7.062 | -0.005 px | yes |
| F 1.0 | shallow 2 (0, 204 u) | axial width (px) | 5.388 | 5.395 | +0.007 px | yes |
| F 1.0 | shallow 2 (0, 204 u) | lateral width (px) | 8.802 | 8.801 | -0.001 px | yes |
| F 1.0 | shallow 3 (39, 307 u) | axial width (px) | 5.632 | 5.635 | +0.004 px | yes |
| F 1.0 | shallow 3 (39, 307 u) | lateral width (px) | 13.136 | 13.126 | -0.010 px | yes |
| F 1.5 | shallow 1 (-39, 102 u) | axial width (px) | 5.435 | 5.436 | +0.002 px | yes |
| F 1.5 | shallow 1 (-39, 102 u) | lateral width (px) | 8.679 | 8.695 | +0.016 px | yes |
| F 1.5 | shallow 2 (0, 204 u) | axial width (px) | 5.401 | 5.408 | +0.006 px | yes |
| F 1.5 | shallow 2 (0, 204 u) | lateral width (px) | 9.793 | 9.798 | +0.005 px | yes |
| F 1.5 | shallow 3 (39, 307 u) | axial width (px) | 5.657 | 5.660 | +0.003 px | yes |
| F 1.5 | shallow 3 (39, 307 u) | lateral width (px) | 14.078 | 14.063 | -0.015 px | yes |
| F 2.0 | shallow 1 (-39, 102 u) | axial width (px) | 5.609 | 5.613 | +0.004 px | yes |
| F 2.0 | shallow 1 (-39, 102 u) | lateral width (px) | 10.853 | 10.862 | +0.010 px | yes |
| F 2.0 | shallow 2 (0, 204 u) | axial width (px) | 5.357 | 5.360 | +0.002 px | yes |
| F 2.0 | shallow 2 (0, 204 u) | lateral width (px) | 11.558 | 11.567 | +0.009 px | yes |
| F 2.0 | shallow 3 (39, 307 u) | axial width (px) | 5.618 | 5.617 | -0.001 px | yes |
| F 2.0 | shallow 3 (39, 307 u) | lateral width (px) | 15.309 | 15.293 | -0.015 px | yes |
