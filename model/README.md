# Reference model

The model predicts a whole frame of the subsystem from the same inputs the
hardware gets: the loaded tables, the reference slots, the frame descriptor and
the record stream of the interface. It produces, for each lane, the exact word
stream of `PRED` packets and the closing `EOF` packet. Every sample is computed
with the arithmetic of the AV1 Bitstream and Decoding Process Specification, so
the testbench can compare the device output with it word for word.

The library is plain C++17 with no dependency beyond the standard library. It
also holds the table generator, the packing functions that host software uses,
a parser and comparator for the device-to-host stream, and a seeded generator
of legal streams. A statistics tool runs the model's reference reads through a
model of the tile cache and the SDRAM.

## Building and running

Run every target from the repository root. Outputs go to `build/model/`, or to
`$(BUILD)/model` when the top-level Makefile sets `BUILD`. Sources are hashed,
so an edit rebuilds and a bare touch does not.

| Target | What it does |
|---|---|
| `make model-test` | Builds and runs the unit tests, ends with `N passed, M failed` |
| `make model-plant` | Runs each test on its own planted bad input and fails unless every one fails. `make test` runs it after `model-test` |
| `make model-stats` | Writes a statistics report for each 1080p stream to `build/model/stats/`, about thirty seconds |
| `make model-cases` | Regenerates the small streams and digests in `tests/cases/` |
| `make model-tables` | Regenerates `tests/cases/tables.txt` |
| `make model-build` | Builds the library, the tests and both tools |
| `make model-sanitize` | Runs the unit tests built with the address and undefined-behaviour sanitizers, about a minute to build |

The tests take about ten seconds. The compiler flags are
`-std=c++17 -O2 -Wall -Wextra -Werror`. Do not add `-march=native`, because the
installed g++ 12.2 miscompiles under it on some hosts.

`build/model/yav1_tool` covers the rest:

| Command | Output |
|---|---|
| `yav1_tool tables [--packets]` | The table register image, or its `REG_WRITE` packet words |
| `yav1_tool stream NAME` | A named stream as text |
| `yav1_tool run NAME\|FILE [--bit-depth 12] [--seed N]` | Packet counts and an output digest |
| `yav1_tool vectors NAME\|FILE DIR` | `host.hex` with every host word of the frame, and `lane0.hex`, `lane1.hex` with the expected lane streams |
| `yav1_tool trace NAME\|FILE` | Every prediction of the frame (own, warp, OBMC above and left, with region, slot, vector and filters) and every warp model with its samples, for tracing a mismatch |

## Library

| Header | Contents |
|---|---|
| `yav1/tables.h` | `make_tables`, `div_lut`, `table_registers` |
| `yav1/model.h` | Pictures, descriptors, records, the AV1 arithmetic functions, `ModeInfoGrid` and `run_frame` |
| `yav1/host.h` | Tile and record packing, host packet builders, `frame_packets`, `parse_device_stream`, `compare_frame` |
| `yav1/stream.h` | `generate_stream`, the named streams, `check_stream`, seeded reference pictures |

A testbench that links `libyav1.a` normally needs four calls. It builds the
host words with `frame_packets`, predicts with `run_frame`, collects the words
that the device sends and checks them with `compare_frame`. A mismatch names the
lane, block index, plane, row and column of the first wrong sample.

```c++
yav1::Tables tables = yav1::make_tables();
std::vector<yav1::Picture> pictures = yav1::make_references(stream.desc, 10, seed);
auto slots = yav1::slot_pointers(pictures, stream.desc);
std::vector<uint32_t> to_device = yav1::frame_packets(&tables, slots, stream.desc, stream.records);
yav1::FrameResult expected = yav1::run_frame(tables, slots, stream.desc, stream.records);
yav1::Comparison result = yav1::compare_frame(expected, from_device);
```

The comparison masks the cycle count word of `EOF`, which the model leaves
zero. Packets of the two lanes may be interleaved in any order, but each lane's
own packets must be in model order. To check one lane's output port before the
bridge, parse its words with `parse_device_stream` and pass that lane's packets
to `compare_lane`.

## Tables

The tables are the project's own, generated in the AV1 shapes and index
conventions. Every row sums to 128 and every tap lies in -256 to 255, because
the hardware keeps 9 bits.

| Table | Shape | Design |
|---|---|---|
| Warp filter | 193 rows of 8 taps | Row `r` is centred `(r - 64) / 64` samples right of tap 3, three-lobe Lanczos. Rows 0, 64, 128 and 192 are copies of taps 2, 3, 4 and 5 |
| Subpel set 0, regular | 16 phases of 8 taps | Three-lobe Lanczos |
| Subpel set 1, smooth | 16 x 8 | Gaussian, sigma 0.8 samples, taps 1 to 6 |
| Subpel set 2, sharp | 16 x 8 | Four-lobe Lanczos over all eight taps |
| Subpel set 3, bilinear | 16 x 8 | Taps 3 and 4 only, `128 - 8q` and `8q` |
| Subpel sets 4 and 5 | 16 x 8 | Two-lobe Lanczos and Gaussian on taps 2 to 5 only |
| OBMC masks | 2, 4, 8, 16, 32 values | `32 + 32 sin(pi/2 u)` with `u` reaching 1 at three quarters of the overlap, then 64 |

Phase 0 of every subpel set is the copy `{0, 0, 0, 128, 0, 0, 0, 0}`. After
scaling, the rounding residue goes on the largest tap. The register image
follows the `WARP_FILTER`, `SUBPEL_FILTER` and `OBMC_MASK` layouts of the
interface, 1,218 writes in all. A mask value of 64 needs bit 6, so the whole
value is written, although the interface documents the field as bits `[5:0]`.

The division table is not typed in. Entry `i` is `2^22 / (256 + i)` rounded to
nearest, as the AV1 `Div_Lut` is defined. No entry falls on a tie.

## Frame model

`run_frame` walks the record stream in order. Superblock `k` of the stream goes
to lane `k & 1`. For each inter block the lane emits the luma `PRED` packet and,
when the block carries chroma, the Cb and Cr packets. Each lane then closes
with one `EOF` packet. Intra blocks are stored as unavailable neighbours and
produce nothing. A neighbour outside the tile bounds of the superblock header
or outside the frame is unavailable.

The arithmetic follows these sections of the AV1 Bitstream and Decoding Process
Specification:

| Step | Section |
|---|---|
| Warp samples with their trimming | 7.10.4 |
| Overlappable candidates (generator only) | 7.10.3 |
| Rounding at 10 and 12 bits, non-compound | 7.11.3.2 |
| Vector scaling and translation with the 2D subpel filter, 4-tap sets for sides of 4 or less | 7.11.3.3, 7.11.3.4 |
| Block warp per 8x8 unit, 15x15 window | 7.11.3.5 |
| Setup shear and its validity check | 7.11.3.6 |
| Resolve divisor | 7.11.3.7 |
| Least-squares warp estimation | 7.11.3.8 |
| OBMC, above then left, neighbour limits, never warped | 7.11.3.9, 7.11.3.10 |
| Chroma ownership of sub-8x8 blocks | 5.11.5 |
| Chroma of sub-8x8 areas in pieces of the covering blocks, `someUseIntra` | 7.11.3.1 |

Reference reads are clamped to the plane, whose chroma size is rounded up for
odd frame sizes. A plane block narrower or shorter than 8 samples is never
warped, so the chroma of an 8x8 LOCALWARP block uses translation with the
block's vector. When the model fails the shear check, or the least-squares
determinant is zero, the whole block falls back to translation with its own
vector. The `EOF` shear-failure word counts both cases. OBMC skips the above
pass for chroma blocks of 4x4, 4x8 and 8x4 samples but keeps the left pass.

A block narrower or shorter than 8 luma samples carries chroma only when it
holds the odd 4x4 position of its area, which is the last block of that area
in decode order. When every block covering the area is inter, each predicts its
own piece of the chroma area (2x2, 2x4, 4x2, 2x8 or 8x2 samples) with its own
vector, reference and filters. When one is intra, the last block predicts the
whole area (4x4 samples, or 4x8 and 8x4 for the 4x16 and 16x4 shapes) with its
own motion. OBMC on a record below 8x8, which AV1 never signals, is ignored.
The trace lists each piece with kind 4.

Block indices in `PacketInfo` and in comparison messages count every block
record of the frame, intra ones included, from 0. A stream that breaks the
record framing stops the model at that record and sets `EOF` status bit 2 on
both lanes. This is the model's choice, since the interface does not say how
far the hardware gets.

## Packing and packets

`tile_location` and `pack_plane` place 4x4 tiles as the interface lays out
reference tiles. Tiles that straddle the right or bottom edge of a plane are
padded with zero. `pack_records` puts two records in a burst, and an odd last
record is followed by a zero record. `mem_write_packets` sorts the bursts by
address and sends each run of consecutive addresses in a channel as one
`MEM_WRITE`. Each channel holds every other tile of a 64x32 region in one full
SDRAM row, and neighbouring regions take consecutive rows, so a row of regions
goes out as one packet per channel.

`parse_device_stream` rejects an unknown type or source, a payload that runs
past the end, a `PRED` whose length disagrees with its size and an `EOF` that is
not four words long.

## Stream generator

`generate_stream` builds a frame with 64x64 superblocks and reproduces it
exactly from its options and seed. Partitions are drawn from all ten AV1
partition types down to 4x4, and the frame's right and bottom edges force the
split, horizontal and vertical choices that AV1 forces. Tiles are uniform by a
log2 count or given as explicit widths in superblocks. OBMC is chosen only for
blocks of at least 8x8 with an overlappable neighbour, and LOCALWARP only where
the block has at least one warp sample. The top-right flag is set when the
top-right 4x4 unit inside the frame was decoded earlier. Within a tile this
agrees with the has-top-right rule of the AV1 reference decoder, which a test
checks on every block of the named streams and of a mixed 1080p stream.
References spread over up to seven distinct physical slots. `check_stream`
rechecks each superblock against the partition syntax, including the forced
choices at the edges, and rechecks coverage, modes, vector range and the
top-right flag.

Shear failures are steered in streams of 8x8 blocks. In a 16x16 quadrant that
is picked, the top-right and bottom-left blocks move an eighth of a sample per
sample against each other, and the bottom-right block is made LOCALWARP. Its
model then has alpha and beta near -8192 and 8192 and fails.

| Stream | Seed | Size | Content |
|---|---|---|---|
| `worst-case` | 1001 | 1920x1080 | Every 8x8 block OBMC where AV1 allows, BILINEAR filters, superblock vectors that keep the displaced superblock inside the reference, block offsets up to 8 samples |
| `worst-clamped` | 1001 | 1920x1080 | 8x8 blocks, each warped or OBMC where AV1 allows, superblock vectors across the legal range, block offsets up to 8 samples, 10% of quadrants steered to shear |
| `worst-inside` | 1006 | 1920x1080 | As `worst-clamped`, with superblock vectors that keep the displaced superblock inside the reference |
| `all-warp` | 1004 | 1920x1080 | Every 8x8 block LOCALWARP where allowed, vectors inside the reference, block offsets up to 1.5 samples |
| `all-obmc` | 1005 | 1920x1080 | Every 8x8 block OBMC where allowed, vectors across the legal range |
| `narrow-tile` | 1002 | 1920x1080 | As `worst-clamped`, tile columns of 1, 1, 1, 1, 1, 1, 1 and 23 superblocks |
| `adversarial` | 1003 | 1920x1080 | As `worst-clamped`, with an independent vector for each block, anywhere inside the reference |
| `mixed-reference` | 1007 | 1920x1080 | As `worst-case`, with 15% of blocks on another reference than their superblock's |
| `bound-reference` | 1009 | 1920x1080 | As `worst-case`, with 16% of blocks on another reference than their superblock's |
| `half-reference` | 1007 | 1920x1080 | As `worst-case`, with 50% of blocks on another reference than their superblock's |
| `small-mixed` | 11 | 384x264 | All partitions, two tile columns, intra blocks |
| `small-edge` | 12 | 77x45 | Odd sizes, long vectors |
| `small-tiles` | 13 | 264x200 | Two uniform tile columns, explicit tile rows, many shear failures |
| `small-12bit` | 14 | 136x72 | Run at 12 bits in the tests |
| `small-4x4` | 15 | 200x120 | Every block 4x4 and SIMPLE, 10% intra, 40% of inter blocks on a reference drawn at random from seven |
| `all-4x4` | 1008 | 1920x1080 | As `small-4x4`, vectors that keep the displaced superblock inside the reference. Not a target stream |
| `alternate-superblocks` | 27 | 256x128 | Even superblocks hold one 64x64 block, OBMC or LOCALWARP where a neighbour allows it, and odd superblocks 8x8 and smaller blocks with BILINEAR filters and an independent vector each. Lane 0 then sends 2,048-word luma packets while lane 1 stalls. Not a target stream |

`worst-case` is the slowest setting that the rate search of the core bench
found (`make core-search`, settings in `tests/cases/rate-search.txt`).
`worst-clamped` is the earlier `worst-case` and keeps its content. Its vectors
point mostly outside the frame, so its clamped windows fall on the edge tiles.

A name with `-12bit` appended, such as `worst-case-12bit`, gives the same stream at 12 bits.

`set_stream_options` changes the options of a stream from text such as
`height=320,filter=3,offset=12`. The core bench takes the same text with
`+options=`, and `yav1_stats` with `--options`.

| Option | Meaning |
|---|---|
| `width`, `height` | Frame size |
| `warp`, `obmc`, `force` | Percent of blocks that take LOCALWARP, then OBMC, where allowed. `force=1` makes every block that may be either one of them |
| `filter` | Interpolation filter type of every block (0 regular, 1 smooth, 2 sharp, 3 BILINEAR), or -1 for a random type per direction |
| `offset` | Block offsets from the superblock vector, in 1/8 sample either way |
| `vectors` | `sb-inside`, `sb-random`, `block-random` or `smooth` |
| `range` | Vector range of `smooth`, in 1/8 sample |
| `shear` | Percent of quadrants steered to fail the shear check |
| `references`, `same-reference` | Distinct references, and percent of blocks that keep their superblock's |
| `tile-cols`, `tile-rows` | Explicit tile sizes in superblocks, such as `1/1/23` |
| `tile-cols-log2`, `tile-rows-log2` | Uniform tiles |
| `fixed-8x8`, `intra` | Every block 8x8, and percent of intra blocks |

The small streams are committed in `tests/cases/` together with
`digests.txt`, which pins the model's output for references of seed 1. The
1080p streams are generated when they are needed.

Note that AV1 clamps the translation term of a local warp model, taken at the
frame origin, to 128 samples (`WARPEDMODEL_TRANS_CLAMP`). A LOCALWARP block whose
vector, carried back to the origin through the model, goes past that reads far
from where its vector points, and the fetch engine must take the window from
the model, not from the vector.

## Statistics

`yav1_stats --stream NAME` runs the model with footprints on and replays each
lane's reference reads through the tile cache of the fetch engine, then through
the plan's 2,048-tile cache for comparison. The report names the stream, seed
and geometry and ends with `end of report`.

| Geometry | Tiles | Ways | Memory |
|---|---|---|---|
| The fetch engine | 3,072 | 3 | 36 EBR |
| The plan | 2,048 | 4 | 24 EBR |

The replay follows the fetch engine exactly. Each filter unit (8x8 or smaller,
one plane) looks up every tile of its window, clamped to the plane, in
raster order. The window is 15 columns wide and covers only the rows under the
vertical taps, height plus taps less one from the first used row (`Footprint`
fields `first_row` and `rows`). Units go in the order of the lane's jobs: for each block the own
job's luma, Cb and Cr units, then each above neighbour job and each left
neighbour job. The set is `(ty mod R) * 32 + (tx mod 32 xor ((slot mod 8) * 4 + plane))`
with `R = sets / 32`, which is the fetch engine's index when `R` is a power of
two (`--hashed` selects a hash instead). A hit or a fill writes the unit's
number into the line. A miss fills an empty way, else the way whose last user
is oldest, and counts one read. The cache is empty at frame start.

The fetch engine never evicts a line that a queued unit still needs and stalls
its walker instead. That rule never changes the victim, because the oldest way
of a set is in use only when every way is, so the replay needs no timing and
its read count is the RTL's. `make core-reads` checks this. It runs the core
bench with `+probes` and requires each lane's burst count to equal the model's
on eight short streams, and `make core-reads-full` does the same on six 1080p
streams. The report also counts evictions of lines last used within the
lookahead (`--lookahead`, 256 units), which are the walker's stalls when it
runs the full lookahead ahead of the loader.

`--tiles`, `--ways`, `--hashed` and `--lookahead` run one geometry of your
choice, and `--seed` and `--options` change the stream.

| Cost model | Cycles |
|---|---|
| Own filter unit (8x8 or smaller, one plane, warp or translation) | 40 |
| OBMC neighbour sample | 0.5, which makes an 8x8 OBMC block with both neighbours 160 |
| Read port, per burst on the busier channel, both lanes and the mode information | 8, one word a cycle |
| Estimator, per LOCALWARP block | 64 |

The frame rate limit is the lower of the core limit (the largest of lane,
read port and estimator cycles) and the SDRAM limit of 560 MB/s. These are
bounds, not a timing model. The measured rates come from the core bench. Note
that the read port still costs one word a cycle, as in release 1.0, while the
RTL's port returns a beat of two words, so the read port cycles below are
twice the RTL's and the bound of a stream that they set is too low.

The figures below were measured with `make model-stats` at commit 39d3ec4, each
stream with its own seed. The hit rate is the lower lane's, the filter cycles
the larger lane's, and the SDRAM total adds one reference load and the mode
information to the reads, at 15 frames/s. Row hits are channel A's.

| Stream | Read ratio, engine / plan | Hit rate, % | SDRAM total, MB/s | Row hits, % | Filter cycles, M | Read port cycles, M | Estimator, % | Frames/s bound |
|---|---|---|---|---|---|---|---|---|
| `worst-case` | 2.60 / 2.58 | 86.8 | 352 | 63.7 | 2.59 | 2.087 | 0.0 | 19.3 |
| `worst-clamped` | 0.91 / 0.91 | 76.5 | 194 | 72.8 | 2.26 | 0.772 | 31.4 | 22.1 |
| `worst-inside` | 2.78 / 2.77 | 77.1 | 369 | 68.0 | 2.26 | 2.229 | 31.7 | 22.1 |
| `all-warp` | 3.16 / 3.16 | 57.6 | 404 | 72.5 | 1.94 | 2.522 | 61.6 | 19.8 |
| `all-obmc` | 0.40 / 0.40 | 91.4 | 147 | 62.0 | 2.59 | 0.381 | 0.0 | 19.3 |
| `narrow-tile` | 0.90 / 0.90 | 74.9 | 193 | 73.7 | 2.26 | 0.766 | 31.6 | 22.2 |
| `adversarial` | 8.86 / 8.88 | 26.9 | 936 | 75.0 | 2.26 | 6.960 | 31.5 | 7.2 |
| `mixed-reference` | 4.17 / 4.08 | 79.0 | 498 | 66.4 | 2.59 | 3.308 | 0.0 | 15.1 |
| `bound-reference` | 4.27 / 4.20 | 78.3 | 508 | 66.4 | 2.59 | 3.390 | 0.0 | 14.7 |
| `half-reference` | 7.13 / 6.87 | 63.8 | 775 | 68.5 | 2.59 | 5.612 | 0.0 | 8.9 |

These results bear on the memory budget and the cache size:

- `worst-case` reads 2.6 times its output and `all-warp` 3.2 times, both under
  the plan's estimate of 4 and under the 4.8 that 560 MB/s allows. Before the
  replay followed the fetch engine, the model gave `all-warp` 4.99, because it
  let the walk evict lines that earlier units still needed and then counted
  them again when those units used them. The fetch engine stalls instead.
- The plan's 2,048-tile cache in 4 ways reads within 3% of the fetch engine's
  3,072 tiles in 3 ways on every stream except `half-reference` (4%). It
  evicts far more lines within the lookahead, however (134,621 against 79,260
  a lane on `all-warp`), each of which stalls the walker when it runs the
  whole lookahead ahead.
- The frame rate bounds are above the core bench's rates on the streams that
  the filter lanes bound (19.3 against 17.02 frames/s on `worst-case` at
  05a353f), because the cost model charges 40 cycles for every own unit and
  does not know the filter lane's per-shape cycles or the fetch engine's
  stalls.
- `adversarial` reads 8.9 times its output and `half-reference` 7.1 times,
  above the 4.8 that 560 MB/s allows. `mixed-reference` and `bound-reference`
  read 4.2 and 4.3 times. `bound-reference` was set at the share of blocks on
  other references where its ratio reached 4.82, before the window rows of a
  filter unit followed its vertical taps, and it now reads less than the bound.

## Tests

Each test is also run by `make model-plant` with the planted input listed here,
and each has been seen to fail on it.

| Test | Checks | Planted input |
|---|---|---|
| `tables` | Sums, 9-bit range, copies at whole samples, short-filter taps, bilinear shape, sharp above smooth, masks, register addresses, committed `tables.txt` | One sharp tap changed |
| `div_lut` | Four typed anchors and every entry against the formula | One entry changed |
| `translation_copy` | Whole-sample vectors copy the reference for all 16 filter pairs, chroma halves the vector, edges clamp | Vector off by an eighth |
| `constant_reference` | Three small streams with constant references give the constant everywhere | Every 7th luma sample changed |
| `warp_identity` | The identity model equals translation with a zero and a whole-sample vector | A shear term added |
| `shear_and_divisor` | Hand-worked divisors, alpha on both sides of the limit, gamma and delta rounding | A parameter moved over the limit |
| `warp_estimation` | Neighbours moving with the block give the identity, opposed neighbours fail the shear check | One neighbour vector moved |
| `warp_samples` | A hand-worked neighbourhood with a trimmed sample, another reference and the top-right corner, the single-sample fallback, a tile edge | The trimmed neighbour brought within the threshold |
| `obmc_blend` | A hand-worked 8x8 OBMC block, above then left, chroma left only | Left neighbour content changed |
| `packing` | Hand-worked tile addresses, picture and record round trips, `MEM_WRITE` replay, `FRAME_START` words | Expected address off by one |
| `host_stream` | The host words of a frame replayed into memory and registers give the same output | Every 7th burst corrupted |
| `parser` | Clean match, a flipped sample located by block, plane, row and column, bad lengths and types rejected, cycle word masked | No sample flipped |
| `generator_legal` | Every named stream passes `check_stream`, and OBMC below 8x8, a missing block and blocks out of partition order are caught | A block moved by one 4x4 unit |
| `generator_content` | All modes, intra, shear failures, sub-8 chroma and all 19 block sizes appear | LOCALWARP count cleared |
| `top_right_rule` | The top-right flag of about 198,000 blocks against the reference decoder's has-top-right rule, written from its position and size tests | Every flag of `small-mixed` inverted |
| `determinism` | Same seed same stream, other seed other stream, committed cases match | Same seed used twice |
| `lanes_and_bit_depth` | 12-bit output above 1023, block counts, superblocks on alternate lanes | Run at 10 bits |
| `digests` | Small streams give their committed output digests | One warp row changed |
| `sub8_chroma` | Chroma pieces of four 4x4, two 4x8, 8x4, 4x16 and 16x4 blocks from the prediction loop with `someUseIntra`, the whole area beside an intra block, no chroma after an intra last block | One earlier block's vector moved |
| `independent_frame` | A second frame model with whole-frame arrays, written from the specification's processes, agrees with `run_frame` on the five small streams, `narrow-tile` and `adversarial` | One expected sample changed |

## Known limits

- The arithmetic was written from the specification and checked by hand-worked
  cases and properties. It has not been compared with another AV1 decoder,
  since no decoder here runs the project's tables. The independent frame model
  in the tests reuses the filter and estimation functions, so it checks the
  frame bookkeeping (OBMC regions, chroma areas, lanes and packet order) and
  not the filter arithmetic.
- The read counts of the statistics equal the RTL's on every stream compared,
  but their frame rates are bounds. Refresh is ignored, and the SDRAM row model
  merges the lanes' reads by their share of the lane's units, not by time.
  Reads retired with error and frames cut by a reset are not modelled.
- The generator covers the AV1 rules listed above. It never makes compound,
  global-motion or scaled-reference blocks, which are out of scope, and it does
  not model the syntax conditions that depend on coded data (skip mode, global
  motion types, interpolation filter signalling).
- The model does not predict the `EOF` cycle count, aborts, resets or channel errors.
