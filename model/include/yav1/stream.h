// Stream generator
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "yav1/model.h"

namespace yav1 {

// Deterministic generator, the same on every compiler and library.
class Random {
public:
    explicit Random(uint64_t seed) : state_(seed) {}
    uint64_t next();
    int range(int low, int high);  // inclusive
    bool percent(int chance) { return range(0, 99) < chance; }

private:
    uint64_t state_;
};

enum VectorPolicy {
    VECTORS_SMOOTH,        // one vector per superblock within vector_range, block offsets on top
    VECTORS_SB_RANDOM,     // superblock vectors across the legal range, block offsets on top
    VECTORS_BLOCK_RANDOM,  // an independent vector for every block, anywhere inside the reference
    VECTORS_SB_INSIDE,     // superblock vectors that keep the displaced superblock inside the frame
};

struct StreamOptions {
    std::string name = "custom";
    uint64_t seed = 1;
    int width = 352;
    int height = 288;
    std::vector<int> tile_cols;  // explicit widths in superblocks, or empty for uniform
    int tile_cols_log2 = 0;
    std::vector<int> tile_rows;
    int tile_rows_log2 = 0;
    bool fixed_8x8 = false;  // every partition splits down to 8x8 blocks
    bool fixed_4x4 = false;  // every partition splits down to 4x4 blocks
    int intra_percent = 10;
    int obmc_percent = 30;  // of blocks that may use OBMC
    int warp_percent = 30;  // of blocks that may use LOCALWARP
    bool force_motion = false;  // every block that may be warped or OBMC is one of them
    VectorPolicy vectors = VECTORS_SMOOTH;
    int vector_range = 256;  // 1/8 sample, for VECTORS_SMOOTH
    int block_offset = 64;   // 1/8 sample, either way
    int shear_percent = 10;  // LOCALWARP blocks steered to fail the shear check
    int references = 7;      // distinct reference frames used, 1 to 7
    int same_reference_percent = 85;  // blocks that keep their superblock's reference
    int filter = -1;  // interpolation filter type of every block, or -1 for a random type per direction
    bool alternate_superblocks = false;  // even superblocks one 64x64 block, odd ones 8x8 and smaller
    int bit_depth = 10;  // 10 or 12, carried by the frame descriptor
};

struct Stream {
    StreamOptions options;
    FrameDesc desc;
    std::vector<Record> records;
};

Stream generate_stream(const StreamOptions& options);

// Named streams: worst-case, worst-clamped, worst-inside, all-warp, all-obmc,
// narrow-tile, adversarial, mixed-reference, bound-reference, half-reference,
// all-4x4 (1080p), alternate-superblocks (256x128), and the small cases
// small-mixed, small-edge, small-tiles, small-12bit and small-4x4. Any of them
// with the suffix -12bit, for example worst-case-12bit, is the same stream at
// 12 bits.
std::vector<std::string> stream_names();
bool named_options(const std::string& name, StreamOptions& options);

// Strip the suffix -12bit from a name that is not itself a named stream, and
// return the bit depth that the name asks for (12 with the suffix, else 10).
int strip_depth_suffix(std::string& name);

// Change one option from text such as "offset=32" or "tile-cols=1/1/23", or
// several separated by commas. Returns an empty string or the error.
std::string set_stream_options(StreamOptions& options, const std::string& settings);

// Legality of a stream against the AV1 rules the generator follows. Empty when legal.
std::string check_stream(const Stream& stream);

// Seeded reference content, a mix of gradients, edges and noise.
Picture make_reference(int width, int height, int bit_depth, uint64_t seed);

// Physical slots of a descriptor's references, filled with seeded content.
std::vector<Picture> make_references(const FrameDesc& desc, int bit_depth, uint64_t seed);
std::array<const Picture*, NUM_SLOTS> slot_pointers(const std::vector<Picture>& pictures, const FrameDesc& desc);

// Record stream as text, one record of four hex words a line, and back.
std::string records_text(const Stream& stream);
bool parse_records_text(const std::string& text, Stream& stream, std::string& error);

}  // namespace yav1
