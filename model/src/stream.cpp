// Stream generator and named streams

#include "yav1/stream.h"

#include <algorithm>
#include <cmath>
#include <cstdlib>
#include <set>
#include <sstream>

namespace yav1 {

namespace {

constexpr int MV_LIMIT = (1 << 14) - 1;

enum Partition { NONE, HORZ, VERT, SPLIT, HORZ_A, HORZ_B, VERT_A, VERT_B, HORZ_4, VERT_4 };

struct Tile {
    int col_start, col_end, row_start, row_end;  // superblocks
};

std::vector<int> tile_starts(int count_sb, const std::vector<int>& explicit_widths, int log2)
{
    std::vector<int> starts;
    if (!explicit_widths.empty()) {
        int start = 0;
        for (int width : explicit_widths) {
            if (start >= count_sb)
                break;
            starts.push_back(start);
            start += width;
        }
    } else {
        int width = (count_sb + (1 << log2) - 1) >> log2;
        for (int start = 0; start < count_sb; start += width)
            starts.push_back(start);
    }
    starts.push_back(count_sb);
    return starts;
}

class Generator {
public:
    explicit Generator(const StreamOptions& options)
        : options_(options), random_(options.seed * 0x9E3779B97F4A7C15ull + 0x1234567ull),
          grid_(options.width, options.height)
    {
    }

    Stream run();

private:
    const StreamOptions& options_;
    Random random_;
    ModeInfoGrid grid_;
    Stream stream_;
    SuperblockHeader tile_;
    std::vector<BlockRecord> blocks_;
    int sb_ref_ = 1;
    int sb_mv_row_ = 0, sb_mv_col_ = 0;
    bool quadrant_shear_ = false;
    int quadrant_sign_ = 1;
    int quadrant_row_ = 0, quadrant_col_ = 0;
    int superblock_index_ = 0;
    bool large_superblock_ = false;

    void partition(int mi_row, int mi_col, int log2_size);
    void block(int mi_row, int mi_col, int log2_w, int log2_h);
    int random_mv() { return random_.range(-MV_LIMIT, MV_LIMIT); }
    int clamp_mv(int value) { return std::max(-MV_LIMIT, std::min(MV_LIMIT, value)); }

    // Place the superblock, its block offsets and filter margins inside the reference.
    int inside_mv(int position, int size)
    {
        int margin = (options_.block_offset + 7) / 8 + 4;
        int high = std::max(margin, size - 64 - margin);
        return clamp_mv((random_.range(margin, high) - position) * 8 + random_.range(0, 7));
    }
};

// Partitions as in the decode partition syntax, AV1 Bitstream and Decoding
// Process Specification, section 5.11.4
void Generator::partition(int mi_row, int mi_col, int log2_size)
{
    if (mi_row >= grid_.mi_rows() || mi_col >= grid_.mi_cols())
        return;
    int n4 = 1 << (log2_size - 2);
    int half = n4 >> 1;
    int quarter = n4 >> 2;
    bool has_rows = mi_row + half < grid_.mi_rows();
    bool has_cols = mi_col + half < grid_.mi_cols();

    // choose the partition, forced at the frame's right and bottom edges
    Partition choice;
    if (log2_size == 2) {
        block(mi_row, mi_col, 2, 2);
        return;
    } else if (options_.fixed_4x4) {
        choice = SPLIT;
    } else if (options_.alternate_superblocks && has_rows && has_cols) {
        if (large_superblock_)
            choice = NONE;
        else
            choice = log2_size > 3 ? SPLIT : static_cast<Partition>(random_.range(0, 3));
    } else if (has_rows && has_cols) {
        if (options_.fixed_8x8)
            choice = log2_size > 3 ? SPLIT : NONE;
        else if (log2_size == 3)
            choice = static_cast<Partition>(random_.range(0, 3));
        else if (log2_size > 4 && random_.percent(35))
            choice = SPLIT;
        else
            choice = static_cast<Partition>(random_.range(0, 9));
    } else if (has_cols) {
        choice = options_.fixed_8x8 || random_.percent(50) ? SPLIT : HORZ;
    } else if (has_rows) {
        choice = options_.fixed_8x8 || random_.percent(50) ? SPLIT : VERT;
    } else {
        choice = SPLIT;
    }

    int s = log2_size;
    switch (choice) {
    case NONE: block(mi_row, mi_col, s, s); break;
    case HORZ:
        block(mi_row, mi_col, s, s - 1);
        if (has_rows)
            block(mi_row + half, mi_col, s, s - 1);
        break;
    case VERT:
        block(mi_row, mi_col, s - 1, s);
        if (has_cols)
            block(mi_row, mi_col + half, s - 1, s);
        break;
    case SPLIT:
        partition(mi_row, mi_col, s - 1);
        partition(mi_row, mi_col + half, s - 1);
        partition(mi_row + half, mi_col, s - 1);
        partition(mi_row + half, mi_col + half, s - 1);
        break;
    case HORZ_A:
        block(mi_row, mi_col, s - 1, s - 1);
        block(mi_row, mi_col + half, s - 1, s - 1);
        block(mi_row + half, mi_col, s, s - 1);
        break;
    case HORZ_B:
        block(mi_row, mi_col, s, s - 1);
        block(mi_row + half, mi_col, s - 1, s - 1);
        block(mi_row + half, mi_col + half, s - 1, s - 1);
        break;
    case VERT_A:
        block(mi_row, mi_col, s - 1, s - 1);
        block(mi_row + half, mi_col, s - 1, s - 1);
        block(mi_row, mi_col + half, s - 1, s);
        break;
    case VERT_B:
        block(mi_row, mi_col, s - 1, s);
        block(mi_row, mi_col + half, s - 1, s - 1);
        block(mi_row + half, mi_col + half, s - 1, s - 1);
        break;
    case HORZ_4:
        for (int i = 0; i < 4; i++)
            if (i < 3 || mi_row + 3 * quarter < grid_.mi_rows())
                block(mi_row + i * quarter, mi_col, s, s - 2);
        break;
    case VERT_4:
        for (int i = 0; i < 4; i++)
            if (i < 3 || mi_col + 3 * quarter < grid_.mi_cols())
                block(mi_row, mi_col + i * quarter, s - 2, s);
        break;
    }
}

void Generator::block(int mi_row, int mi_col, int log2_w, int log2_h)
{
    BlockRecord b;
    b.log2_w = log2_w;
    b.log2_h = log2_h;
    b.mi_row = mi_row;
    b.mi_col = mi_col;
    int w4 = 1 << (log2_w - 2);
    int tr_row = mi_row - 1;
    int tr_col = mi_col + w4;
    b.top_right = tr_row >= 0 && tr_col < grid_.mi_cols() && grid_.cell(tr_row, tr_col).written;

    if (random_.percent(options_.intra_percent)) {
        b.intra = true;
        b.top_right = false;
        grid_.store(b);
        blocks_.push_back(b);
        return;
    }

    // pick the reference, vector and filters
    b.ref = random_.percent(options_.same_reference_percent) ? sb_ref_ : random_.range(1, options_.references);
    bool small_superblock = options_.alternate_superblocks && !large_superblock_;
    if (options_.vectors == VECTORS_BLOCK_RANDOM || small_superblock) {
        b.mv_row = clamp_mv((random_.range(0, std::max(0, options_.height - (4 << (log2_h - 2)))) - mi_row * 4) * 8 +
                            random_.range(0, 7));
        b.mv_col = clamp_mv((random_.range(0, std::max(0, options_.width - (4 << (log2_w - 2)))) - mi_col * 4) * 8 +
                            random_.range(0, 7));
    } else {
        b.mv_row = clamp_mv(sb_mv_row_ + random_.range(-options_.block_offset, options_.block_offset));
        b.mv_col = clamp_mv(sb_mv_col_ + random_.range(-options_.block_offset, options_.block_offset));
    }

    // In a 16x16 quadrant of 8x8 blocks picked for shear, the top-right and
    // bottom-left blocks move an eighth of a sample per sample against each
    // other, so the bottom-right block's model fails the shear check.
    bool quadrant_block = options_.fixed_8x8 && log2_w == 3 && log2_h == 3;
    int quadrant_position = ((mi_row >> 1) & 1) * 2 + ((mi_col >> 1) & 1);
    if (quadrant_block && quadrant_position == 0) {
        quadrant_shear_ = random_.percent(options_.shear_percent);
        quadrant_sign_ = random_.percent(50) ? 1 : -1;
        quadrant_row_ = b.mv_row;
        quadrant_col_ = b.mv_col;
    }
    bool steer_quadrant = quadrant_block && quadrant_shear_ && b.ref == sb_ref_;
    if (steer_quadrant) {
        b.mv_row = quadrant_row_;
        b.mv_col = clamp_mv(quadrant_col_ + (quadrant_position == 1 ? -8 : quadrant_position == 2 ? 8 : 0) * quadrant_sign_);
    }

    b.filter_y = random_.range(0, 3);
    b.filter_x = random_.range(0, 3);
    if (options_.filter >= 0)
        b.filter_y = b.filter_x = options_.filter;
    if (small_superblock)
        b.filter_y = b.filter_x = FILTER_BILINEAR;

    // pick the motion mode where AV1 allows it
    b.mode = MODE_SIMPLE;
    if (log2_w >= 3 && log2_h >= 3) {
        bool obmc_ok = grid_.has_overlappable_candidates(b, tile_);
        WarpSamples samples = grid_.find_warp_samples(b, tile_);
        bool warp_ok = samples.count > 0;
        bool want_warp = random_.percent(options_.warp_percent);
        bool want_obmc = random_.percent(options_.obmc_percent);
        if (options_.force_motion || (options_.alternate_superblocks && large_superblock_)) {
            bool pick_warp = random_.percent(50);
            want_warp = warp_ok && (pick_warp || !obmc_ok);
            want_obmc = !want_warp;
        }
        if (want_warp && warp_ok)
            b.mode = MODE_LOCALWARP;
        else if (want_obmc && obmc_ok)
            b.mode = MODE_OBMC;

        // Elsewhere move a whole trimming threshold away from the left or above
        // neighbour. This fails only where the other neighbour agrees with it.
        if (steer_quadrant && quadrant_position == 3 && warp_ok)
            b.mode = MODE_LOCALWARP;
        else if (!options_.fixed_8x8 && b.mode == MODE_LOCALWARP && random_.percent(options_.shear_percent)) {
            int threshold = std::max(16, std::min(112, std::max(1 << log2_w, 1 << log2_h)));
            int sign = random_.percent(50) ? 1 : -1;
            const ModeInfoCell& left = grid_.cell(mi_row, mi_col - 1);
            const ModeInfoCell& above = grid_.cell(mi_row - 1, mi_col);
            if (grid_.is_inside(mi_row, mi_col - 1, tile_) && left.inter && left.ref == b.ref) {
                b.mv_row = left.mv_row;
                b.mv_col = clamp_mv(left.mv_col + sign * threshold);
            } else if (grid_.is_inside(mi_row - 1, mi_col, tile_) && above.inter && above.ref == b.ref) {
                b.mv_row = clamp_mv(above.mv_row + sign * threshold);
                b.mv_col = above.mv_col;
            }
            if (grid_.find_warp_samples(b, tile_).count == 0)
                b.mode = MODE_SIMPLE;
        }
    }
    grid_.store(b);
    blocks_.push_back(b);
}

Stream Generator::run()
{
    stream_.options = options_;
    FrameDesc& desc = stream_.desc;
    desc.width = options_.width;
    desc.height = options_.height;
    desc.bit_depth = options_.bit_depth;
    desc.number = static_cast<uint16_t>(options_.seed & 0xFFFF);
    desc.region = static_cast<int>(options_.seed & 1);

    // spread the references over distinct physical slots
    std::vector<int> order = {0, 1, 2, 3, 4, 5, 6, 7, 8};
    for (int i = 8; i > 0; i--)
        std::swap(order[i], order[random_.range(0, i)]);
    for (int r = 1; r <= 7; r++)
        desc.slot[r] = r <= options_.references ? order[r - 1] : order[0];

    int sb_cols = (options_.width + 63) >> 6;
    int sb_rows = (options_.height + 63) >> 6;
    std::vector<int> col_starts = tile_starts(sb_cols, options_.tile_cols, options_.tile_cols_log2);
    std::vector<int> row_starts = tile_starts(sb_rows, options_.tile_rows, options_.tile_rows_log2);

    // walk the tiles in raster order, and the superblocks of each tile in raster order
    for (size_t tr = 0; tr + 1 < row_starts.size(); tr++)
        for (size_t tc = 0; tc + 1 < col_starts.size(); tc++) {
            tile_.tile_col_start = col_starts[tc] * 16;
            tile_.tile_col_end = std::min(col_starts[tc + 1] * 16, grid_.mi_cols());
            tile_.tile_row_start = row_starts[tr] * 16;
            tile_.tile_row_end = std::min(row_starts[tr + 1] * 16, grid_.mi_rows());
            for (int sb_row = row_starts[tr]; sb_row < row_starts[tr + 1]; sb_row++)
                for (int sb_col = col_starts[tc]; sb_col < col_starts[tc + 1]; sb_col++) {
                    sb_ref_ = random_.range(1, options_.references);
                    if (options_.vectors == VECTORS_SMOOTH) {
                        sb_mv_row_ = random_.range(-options_.vector_range, options_.vector_range);
                        sb_mv_col_ = random_.range(-options_.vector_range, options_.vector_range);
                    } else if (options_.vectors == VECTORS_SB_INSIDE) {
                        sb_mv_row_ = inside_mv(sb_row * 64, options_.height);
                        sb_mv_col_ = inside_mv(sb_col * 64, options_.width);
                    } else {
                        sb_mv_row_ = random_mv();
                        sb_mv_col_ = random_mv();
                    }
                    large_superblock_ = superblock_index_++ % 2 == 0;
                    blocks_.clear();
                    partition(sb_row * 16, sb_col * 16, 6);

                    SuperblockHeader header = tile_;
                    header.count = static_cast<int>(blocks_.size());
                    header.sb_col = sb_col;
                    header.sb_row = sb_row;
                    stream_.records.push_back(encode_header(header));
                    for (const BlockRecord& b : blocks_)
                        stream_.records.push_back(encode_block(b));
                }
        }
    return stream_;
}

// Parses a superblock's blocks against the decode partition syntax, trying
// every partition that AV1 allows at each node.
class PartitionMatcher {
public:
    PartitionMatcher(const std::vector<BlockRecord>& blocks, int mi_rows, int mi_cols)
        : blocks_(blocks), mi_rows_(mi_rows), mi_cols_(mi_cols)
    {
    }

    bool match(int row, int col, int log2_size, size_t& index) const
    {
        if (row >= mi_rows_ || col >= mi_cols_)
            return true;
        if (log2_size == 2)
            return expect(index, row, col, 2, 2);
        bool has_rows = row + (1 << (log2_size - 3)) < mi_rows_;
        bool has_cols = col + (1 << (log2_size - 3)) < mi_cols_;

        static const Partition all[10] = {NONE, HORZ, VERT, SPLIT, HORZ_A, HORZ_B, VERT_A, VERT_B, HORZ_4, VERT_4};
        static const Partition split_horz[2] = {SPLIT, HORZ};
        static const Partition split_vert[2] = {SPLIT, VERT};
        const Partition* allowed = all + 3;
        int count = 1;
        if (has_rows && has_cols) {
            allowed = all;
            count = log2_size == 3 ? 4 : 10;
        } else if (has_cols) {
            allowed = split_horz;
            count = 2;
        } else if (has_rows) {
            allowed = split_vert;
            count = 2;
        }
        for (int p = 0; p < count; p++) {
            Partition partition = allowed[p];
            size_t trial = index;
            if (apply(partition, row, col, log2_size, has_rows, has_cols, trial)) {
                index = trial;
                return true;
            }
        }
        return false;
    }

private:
    const std::vector<BlockRecord>& blocks_;
    int mi_rows_, mi_cols_;

    bool expect(size_t& index, int row, int col, int log2_w, int log2_h) const
    {
        if (index >= blocks_.size())
            return false;
        const BlockRecord& b = blocks_[index];
        if (b.mi_row != row || b.mi_col != col || b.log2_w != log2_w || b.log2_h != log2_h)
            return false;
        index++;
        return true;
    }

    bool apply(Partition partition, int r, int c, int s, bool has_rows, bool has_cols, size_t& i) const
    {
        int half = 1 << (s - 3);
        int quarter = half >> 1;
        switch (partition) {
        case NONE: return expect(i, r, c, s, s);
        case HORZ: return expect(i, r, c, s, s - 1) && (!has_rows || expect(i, r + half, c, s, s - 1));
        case VERT: return expect(i, r, c, s - 1, s) && (!has_cols || expect(i, r, c + half, s - 1, s));
        case SPLIT:
            return match(r, c, s - 1, i) && match(r, c + half, s - 1, i) && match(r + half, c, s - 1, i) &&
                   match(r + half, c + half, s - 1, i);
        case HORZ_A:
            return expect(i, r, c, s - 1, s - 1) && expect(i, r, c + half, s - 1, s - 1) &&
                   expect(i, r + half, c, s, s - 1);
        case HORZ_B:
            return expect(i, r, c, s, s - 1) && expect(i, r + half, c, s - 1, s - 1) &&
                   expect(i, r + half, c + half, s - 1, s - 1);
        case VERT_A:
            return expect(i, r, c, s - 1, s - 1) && expect(i, r + half, c, s - 1, s - 1) &&
                   expect(i, r, c + half, s - 1, s);
        case VERT_B:
            return expect(i, r, c, s - 1, s) && expect(i, r, c + half, s - 1, s - 1) &&
                   expect(i, r + half, c + half, s - 1, s - 1);
        case HORZ_4:
            for (int k = 0; k < 4; k++)
                if ((k < 3 || r + 3 * quarter < mi_rows_) && !expect(i, r + k * quarter, c, s, s - 2))
                    return false;
            return true;
        case VERT_4:
            for (int k = 0; k < 4; k++)
                if ((k < 3 || c + 3 * quarter < mi_cols_) && !expect(i, r, c + k * quarter, s - 2, s))
                    return false;
            return true;
        }
        return false;
    }
};

bool legal_size(int log2_w, int log2_h)
{
    if (log2_w < 2 || log2_h < 2 || log2_w > 6 || log2_h > 6)
        return false;
    return std::abs(log2_w - log2_h) <= 2 && !(log2_w == 2 && log2_h == 5) && !(log2_w == 5 && log2_h == 2) &&
           !(log2_w == 2 && log2_h == 6) && !(log2_w == 6 && log2_h == 2) && !(log2_w == 3 && log2_h == 6) &&
           !(log2_w == 6 && log2_h == 3);
}

}  // namespace

uint64_t Random::next()
{
    // splitmix64
    state_ += 0x9E3779B97F4A7C15ull;
    uint64_t z = state_;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

int Random::range(int low, int high)
{
    uint64_t span = static_cast<uint64_t>(static_cast<int64_t>(high) - low + 1);
    return static_cast<int>(low + static_cast<int64_t>(next() % span));
}

Stream generate_stream(const StreamOptions& options)
{
    Generator generator(options);
    return generator.run();
}

std::vector<std::string> stream_names()
{
    return {"worst-case", "worst-clamped", "worst-inside", "all-warp", "all-obmc", "narrow-tile", "adversarial",
            "mixed-reference", "bound-reference", "half-reference", "all-4x4", "small-mixed", "small-edge",
            "small-tiles", "small-12bit", "small-4x4", "alternate-superblocks"};
}

int strip_depth_suffix(std::string& name)
{
    const std::string suffix = "-12bit";
    std::vector<std::string> names = stream_names();
    if (name.size() <= suffix.size() || name.compare(name.size() - suffix.size(), suffix.size(), suffix) != 0 ||
        std::find(names.begin(), names.end(), name) != names.end())
        return 10;
    name.erase(name.size() - suffix.size());
    return 12;
}

static bool named_options_at_10(const std::string& name, StreamOptions& options)
{
    options = StreamOptions();
    options.name = name;
    if (name == "worst-case" || name == "worst-clamped" || name == "worst-inside" || name == "narrow-tile" ||
        name == "adversarial" || name == "all-warp" || name == "all-obmc" || name == "mixed-reference" ||
        name == "bound-reference" || name == "half-reference") {
        options.width = 1920;
        options.height = 1080;
        options.fixed_8x8 = true;
        options.intra_percent = 0;
        options.force_motion = true;
        options.vectors = VECTORS_SB_RANDOM;
        options.block_offset = 64;
        options.shear_percent = 10;
        options.same_reference_percent = 100;
    }
    // The slowest content of the rate search: every block OBMC with BILINEAR
    // filters, so no chroma unit takes the short 4-tap path of the filter lane.
    if (name == "worst-case" || name == "mixed-reference" || name == "bound-reference" || name == "half-reference") {
        options.seed = name == "worst-case" ? 1001 : name == "bound-reference" ? 1008 : 1007;
        options.force_motion = false;
        options.warp_percent = 0;
        options.obmc_percent = 100;
        options.shear_percent = 0;
        options.vectors = VECTORS_SB_INSIDE;
        options.filter = FILTER_BILINEAR;
        if (name == "mixed-reference")
            options.same_reference_percent = 85;

        // The read ratio reaches the memory budget's 4.83 at 78% since the lane
        // rows change. Seed 1008 comes closest without passing it (4.825, where
        // 1007, 1009 and 1010 give 4.868, 4.790 and 4.872).
        if (name == "bound-reference")
            options.same_reference_percent = 78;
        if (name == "half-reference")
            options.same_reference_percent = 50;
    } else if (name == "worst-clamped") {
        options.seed = 1001;
    } else if (name == "worst-inside") {
        options.seed = 1006;
        options.vectors = VECTORS_SB_INSIDE;
    } else if (name == "narrow-tile") {
        options.seed = 1002;
        options.tile_cols = {1, 1, 1, 1, 1, 1, 1, 23};
    } else if (name == "adversarial") {
        options.seed = 1003;
        options.vectors = VECTORS_BLOCK_RANDOM;
    } else if (name == "all-warp") {
        options.seed = 1004;
        options.force_motion = false;
        options.warp_percent = 100;
        options.obmc_percent = 0;
        options.shear_percent = 0;
        options.vectors = VECTORS_SB_INSIDE;
        options.block_offset = 12;
    } else if (name == "all-obmc") {
        options.seed = 1005;
        options.force_motion = false;
        options.warp_percent = 0;
        options.obmc_percent = 100;
        options.shear_percent = 0;
    } else if (name == "small-mixed") {
        options.seed = 11;
        options.width = 384;
        options.height = 264;
        options.tile_cols = {2, 2};
        options.vector_range = 320;
    } else if (name == "small-edge") {
        options.seed = 12;
        options.width = 77;
        options.height = 45;
        options.intra_percent = 15;
        options.vector_range = 2000;
        options.block_offset = 200;
    } else if (name == "small-tiles") {
        options.seed = 13;
        options.width = 264;
        options.height = 200;
        options.tile_cols_log2 = 1;
        options.tile_rows = {1, 3};
        options.force_motion = true;
        options.intra_percent = 5;
        options.shear_percent = 40;
    } else if (name == "small-12bit") {
        options.seed = 14;
        options.width = 136;
        options.height = 72;
        options.obmc_percent = 50;
        options.warp_percent = 50;
    } else if (name == "alternate-superblocks") {
        // Lane 0 gets one 64x64 OBMC or LOCALWARP block a superblock, where a
        // neighbour allows it, and lane 1 many small BILINEAR blocks whose
        // scattered vectors miss the tile cache, so lane 1's output FIFO fills
        // while the bridge sends lane 0's 64x64 luma packets.
        options.seed = 27;
        options.width = 256;
        options.height = 128;
        options.alternate_superblocks = true;
        options.intra_percent = 0;
        options.warp_percent = 0;
        options.obmc_percent = 0;
        options.shear_percent = 0;
        options.references = 2;
    } else if (name == "all-4x4" || name == "small-4x4") {
        // Every block 4x4 and SIMPLE, on mixed references beside intra
        // blocks, so the chroma of an 8x8 area takes one to four pieces.
        options.seed = name == "all-4x4" ? 1008 : 15;
        options.width = name == "all-4x4" ? 1920 : 200;
        options.height = name == "all-4x4" ? 1080 : 120;
        options.fixed_4x4 = true;
        options.intra_percent = 10;
        options.references = 7;
        options.same_reference_percent = 60;
        options.vectors = VECTORS_SB_INSIDE;
        options.block_offset = 64;
    } else if (options.width != 1920) {
        return false;
    }
    return true;
}

bool named_options(const std::string& requested, StreamOptions& options)
{
    std::string name = requested;
    int bit_depth = strip_depth_suffix(name);
    if (!named_options_at_10(name, options))
        return false;
    options.name = requested;
    options.bit_depth = bit_depth;
    return true;
}

std::string set_stream_options(StreamOptions& options, const std::string& settings)
{
    std::istringstream list(settings);
    std::string setting;
    while (std::getline(list, setting, ',')) {
        if (setting.empty())
            continue;
        size_t equals = setting.find('=');
        if (equals == std::string::npos)
            return "option " + setting + " has no value";
        std::string key = setting.substr(0, equals);
        std::string value = setting.substr(equals + 1);

        // parse the value as integers separated by slashes
        std::vector<int> numbers;
        std::istringstream parts(value);
        std::string part;
        bool numeric = !value.empty();
        while (numeric && std::getline(parts, part, '/')) {
            char* end = nullptr;
            long number = std::strtol(part.c_str(), &end, 10);
            numeric = !part.empty() && *end == 0 && number >= -100000 && number <= 100000;
            numbers.push_back(static_cast<int>(number));
        }
        int number = numeric ? numbers[0] : 0;
        auto within = [&](int low, int high) { return numeric && numbers.size() == 1 && number >= low && number <= high; };

        if (key == "vectors") {
            if (value == "smooth")
                options.vectors = VECTORS_SMOOTH;
            else if (value == "sb-random")
                options.vectors = VECTORS_SB_RANDOM;
            else if (value == "block-random")
                options.vectors = VECTORS_BLOCK_RANDOM;
            else if (value == "sb-inside")
                options.vectors = VECTORS_SB_INSIDE;
            else
                return "unknown vector policy " + value;
            continue;
        }
        if (key == "tile-cols" && numeric) {
            options.tile_cols = numbers;
            continue;
        }
        if (key == "tile-rows" && numeric) {
            options.tile_rows = numbers;
            continue;
        }
        if (key == "width" && within(1, 1920))
            options.width = number;
        else if (key == "height" && within(1, 1080))
            options.height = number;
        else if (key == "warp" && within(0, 100))
            options.warp_percent = number;
        else if (key == "obmc" && within(0, 100))
            options.obmc_percent = number;
        else if (key == "force" && within(0, 1))
            options.force_motion = number != 0;
        else if (key == "fixed-8x8" && within(0, 1))
            options.fixed_8x8 = number != 0;
        else if (key == "fixed-4x4" && within(0, 1))
            options.fixed_4x4 = number != 0;
        else if (key == "intra" && within(0, 100))
            options.intra_percent = number;
        else if (key == "filter" && within(-1, 3))
            options.filter = number;
        else if (key == "offset" && within(0, 1024))
            options.block_offset = number;
        else if (key == "range" && within(0, 16383))
            options.vector_range = number;
        else if (key == "shear" && within(0, 100))
            options.shear_percent = number;
        else if (key == "references" && within(1, 7))
            options.references = number;
        else if (key == "same-reference" && within(0, 100))
            options.same_reference_percent = number;
        else if (key == "tile-cols-log2" && within(0, 6))
            options.tile_cols_log2 = number;
        else if (key == "depth" && within(10, 12) && number != 11)
            options.bit_depth = number;
        else if (key == "tile-rows-log2" && within(0, 6))
            options.tile_rows_log2 = number;
        else
            return "bad option " + setting;
    }
    return "";
}

std::string check_stream(const Stream& stream)
{
    const FrameDesc& desc = stream.desc;
    ModeInfoGrid grid(desc.width, desc.height);
    std::ostringstream error;
    int sb_cols = (desc.width + 63) >> 6;
    int sb_rows = (desc.height + 63) >> 6;
    std::vector<char> covered(static_cast<size_t>(grid.mi_rows()) * grid.mi_cols(), 0);
    std::set<std::pair<int, int>> superblocks;
    size_t next = 0;

    while (next < stream.records.size()) {
        const Record& record = stream.records[next];
        if (record_kind(record) != KIND_HEADER) {
            error << "record " << next << ": expected a superblock header";
            return error.str();
        }
        SuperblockHeader tile = decode_header(record);
        if (tile.sb_col >= sb_cols || tile.sb_row >= sb_rows || !superblocks.insert({tile.sb_row, tile.sb_col}).second) {
            error << "record " << next << ": superblock out of the frame or repeated";
            return error.str();
        }
        if (tile.tile_col_start > tile.sb_col * 16 || tile.tile_col_end <= tile.sb_col * 16 ||
            tile.tile_row_start > tile.sb_row * 16 || tile.tile_row_end <= tile.sb_row * 16 ||
            tile.tile_col_end > grid.mi_cols() || tile.tile_row_end > grid.mi_rows()) {
            error << "record " << next << ": superblock outside its tile bounds";
            return error.str();
        }
        if (tile.count < 1 || tile.count > 256 || next + 1 + tile.count > stream.records.size()) {
            error << "record " << next << ": bad block count";
            return error.str();
        }

        for (int i = 0; i < tile.count; i++) {
            size_t index = next + 1 + i;
            BlockRecord b = decode_block(stream.records[index]);
            int kind = record_kind(stream.records[index]);
            int w4 = 1 << (b.log2_w - 2);
            int h4 = 1 << (b.log2_h - 2);
            std::ostringstream where;
            where << "record " << index << " (block at mi " << b.mi_row << "," << b.mi_col << "): ";

            if (kind != KIND_INTER && kind != KIND_INTRA)
                return where.str() + "bad kind";
            if (!legal_size(b.log2_w, b.log2_h))
                return where.str() + "not an AV1 block size";
            if ((b.mi_row & (h4 - 1)) || (b.mi_col & (w4 - 1)))
                return where.str() + "not aligned to its size";
            if ((b.mi_row >> 4) != tile.sb_row || (b.mi_col >> 4) != tile.sb_col || b.mi_row >= grid.mi_rows() ||
                b.mi_col >= grid.mi_cols())
                return where.str() + "outside its superblock or the frame";
            for (int r = b.mi_row; r < std::min(grid.mi_rows(), b.mi_row + h4); r++)
                for (int c = b.mi_col; c < std::min(grid.mi_cols(), b.mi_col + w4); c++) {
                    char& flag = covered[static_cast<size_t>(r) * grid.mi_cols() + c];
                    if (flag)
                        return where.str() + "overlaps an earlier block";
                    flag = 1;
                }

            if (kind == KIND_INTER) {
                if (b.ref < 1 || b.ref > 7)
                    return where.str() + "bad reference";
                if (b.mv_row < -MV_LIMIT || b.mv_row > MV_LIMIT || b.mv_col < -MV_LIMIT || b.mv_col > MV_LIMIT)
                    return where.str() + "vector outside the legal range";
                if (b.mode > MODE_LOCALWARP)
                    return where.str() + "bad motion mode";
                if (b.mode != MODE_SIMPLE && (b.log2_w < 3 || b.log2_h < 3))
                    return where.str() + "OBMC or LOCALWARP below 8x8";
                if (b.mode == MODE_OBMC && !grid.has_overlappable_candidates(b, tile))
                    return where.str() + "OBMC without an overlappable neighbour";
                if (b.mode == MODE_LOCALWARP && grid.find_warp_samples(b, tile).count == 0)
                    return where.str() + "LOCALWARP without a warp sample";
                int tr_row = b.mi_row - 1, tr_col = b.mi_col + w4;
                bool decoded = tr_row >= 0 && tr_col < grid.mi_cols() && grid.cell(tr_row, tr_col).written;
                if (b.top_right != decoded)
                    return where.str() + "top-right flag disagrees with decode order";
            }
            grid.store(b);
        }

        // match the blocks against one AV1 partition tree in decode order
        std::vector<BlockRecord> blocks;
        for (int i = 0; i < tile.count; i++)
            blocks.push_back(decode_block(stream.records[next + 1 + i]));
        size_t consumed = 0;
        if (!PartitionMatcher(blocks, grid.mi_rows(), grid.mi_cols()).match(tile.sb_row * 16, tile.sb_col * 16, 6,
                                                                              consumed) ||
            consumed != blocks.size()) {
            error << "superblock at record " << next << ": blocks are not an AV1 partition in decode order";
            return error.str();
        }
        next += 1 + tile.count;
    }

    for (size_t i = 0; i < covered.size(); i++)
        if (!covered[i]) {
            error << "mode-info unit " << i / grid.mi_cols() << "," << i % grid.mi_cols() << " is not covered";
            return error.str();
        }
    return "";
}

Picture make_reference(int width, int height, int bit_depth, uint64_t seed)
{
    Picture picture = make_picture(width, height);
    Random random(seed ^ 0xA5A5A5A5DEADBEEFull);
    int high = (1 << bit_depth) - 1;
    for (int p = 0; p < 3; p++) {
        Plane& plane = picture.planes[p];
        double fx = 0.02 + 0.2 * (random.range(0, 1000) / 1000.0);
        double fy = 0.02 + 0.2 * (random.range(0, 1000) / 1000.0);
        int edge = random.range(0, plane.width);
        for (int y = 0; y < plane.height; y++)
            for (int x = 0; x < plane.width; x++) {
                double wave = 0.5 + 0.25 * std::sin(fx * x + 0.7 * p) * std::cos(fy * y);
                double ramp = 0.15 * x / plane.width;
                double step = x > edge + y / 3 ? 0.1 : 0.0;
                int noise = random.range(-high / 32, high / 32);
                int value = static_cast<int>((wave + ramp + step) * high * 0.8) + noise;
                plane.samples[static_cast<size_t>(y) * plane.width + x] =
                    static_cast<uint16_t>(std::max(0, std::min(high, value)));
            }
        // saturate a few samples to exercise clipping
        for (int i = 0; i < plane.width * plane.height / 500; i++) {
            int x = random.range(0, plane.width - 1);
            int y = random.range(0, plane.height - 1);
            plane.samples[static_cast<size_t>(y) * plane.width + x] = random.percent(50) ? static_cast<uint16_t>(high) : 0;
        }
    }
    return picture;
}

std::vector<Picture> make_references(const FrameDesc& desc, int bit_depth, uint64_t seed)
{
    std::vector<Picture> pictures(NUM_SLOTS);
    std::set<int> used(desc.slot.begin() + 1, desc.slot.end());
    for (int slot : used)
        pictures[slot] = make_reference(desc.width, desc.height, bit_depth, seed * 31 + slot);
    return pictures;
}

std::array<const Picture*, NUM_SLOTS> slot_pointers(const std::vector<Picture>& pictures, const FrameDesc& desc)
{
    std::array<const Picture*, NUM_SLOTS> pointers{};
    for (int r = 1; r <= 7; r++)
        pointers[desc.slot[r]] = &pictures[desc.slot[r]];
    return pointers;
}

std::string records_text(const Stream& stream)
{
    std::ostringstream text;
    const FrameDesc& d = stream.desc;
    text << "# yav1 stream " << stream.options.name << " seed " << stream.options.seed << "\n";
    text << "frame " << d.width << " " << d.height << " " << d.region << " " << d.number;
    for (int r = 1; r <= 7; r++)
        text << " " << d.slot[r];
    if (d.bit_depth != 10)
        text << " depth " << d.bit_depth;
    text << "\n";
    char line[64];
    for (const Record& record : stream.records) {
        std::snprintf(line, sizeof line, "%08x %08x %08x %08x\n", record.word[0], record.word[1], record.word[2],
                      record.word[3]);
        text << line;
    }
    return text.str();
}

bool parse_records_text(const std::string& text, Stream& stream, std::string& error)
{
    std::istringstream input(text);
    std::string line;
    bool have_frame = false;
    int number = 0;
    stream.records.clear();
    while (std::getline(input, line)) {
        number++;
        if (line.empty() || line[0] == '#')
            continue;
        std::istringstream fields(line);
        if (line.compare(0, 6, "frame ") == 0) {
            std::string word;
            int frame_number;
            fields >> word >> stream.desc.width >> stream.desc.height >> stream.desc.region >> frame_number;
            stream.desc.number = static_cast<uint16_t>(frame_number);
            for (int r = 1; r <= 7; r++)
                fields >> stream.desc.slot[r];
            if (!fields) {
                error = "line " + std::to_string(number) + ": bad frame line";
                return false;
            }

            // an optional bit depth follows the slots
            std::string key;
            stream.desc.bit_depth = 10;
            if (fields >> key && (key != "depth" || !(fields >> stream.desc.bit_depth) ||
                                  (stream.desc.bit_depth != 10 && stream.desc.bit_depth != 12))) {
                error = "line " + std::to_string(number) + ": bad bit depth in the frame line";
                return false;
            }
            have_frame = true;
            continue;
        }
        Record record;
        fields >> std::hex >> record.word[0] >> record.word[1] >> record.word[2] >> record.word[3];
        if (!fields) {
            error = "line " + std::to_string(number) + ": expected four hex words";
            return false;
        }
        stream.records.push_back(record);
    }
    if (!have_frame) {
        error = "no frame line";
        return false;
    }
    return true;
}

}  // namespace yav1
