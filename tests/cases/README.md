# Generated test cases

`lwscene` draws a textured plane of rectangles, discs and stroke glyphs and
crops a stereo sequence from it, deterministic from `--seed`. Every frame moves
the content by exactly (dx, dy) pixels, and the right view sees it `disparity`
pixels further left, so a point at (x, y) in left frame t is at (x − disparity, y)
in right frame t and at (x + dx, y + dy) in left frame t + 1. The options
`--drop L:3` (no file for that frame, which the model reads as a lost camera),
`--flat R:1` (constant frame) and `--noise 2` (Gaussian sensor noise, sigma in
grey levels) make the special cases.

Each case directory holds `L%04d.pgm`, `R%04d.pgm` and `truth.txt`:

| Line | Meaning |
|---|---|
| `width W`, `height H`, `frames N`, `seed S` | generator settings |
| `motion dx dy` | content shift per frame, in pixels |
| `disparity d` | right x = left x − d |
| `noise sigma` | noise level, 0 for none |
| `drop C t`, `flat C t` | one line per dropped or flat frame of camera C (L or R) |

`make cases` writes the standard set into `build/cases/<name>/`, each with the
model's output (`model.txt`, with descriptors). The frames are not committed.

| Case | Size | Frames | Options |
|---|---|---|---|
| full | 1280×800 | 3 | |
| short | 256×128 | 3 | |
| tiny | 128×64 | 3 | |
| right-lost-one | 256×128 | 4 | right frame 2 dropped |
| left-lost-two | 256×128 | 5 | left frames 2 and 3 dropped |
| flat | 256×128 | 3 | left frame 1 flat |
| noisy | 640×480 | 3 | noise sigma 2 |
