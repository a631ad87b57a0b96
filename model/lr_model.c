/* Reedmace-LR reference model: fetch, classifier, filter and stream order. */
#include "lr_model.h"

#include <stdlib.h>

static const int luma_pairs[12][2] = {
    {-3, 0}, {-2, -1}, {-2, 0}, {-2, 1}, {-1, -2}, {-1, -1},
    {-1, 0}, {-1, 1}, {-1, 2}, {0, -3}, {0, -2}, {0, -1},
};

static const int chroma_pairs[6][2] = {
    {-2, 0}, {-1, -1}, {-1, 0}, {-1, 1}, {0, -2}, {0, -1},
};

static const int activity_thresholds[15] = {
    16, 32, 64, 96, 128, 192, 256, 384, 512, 768, 1024, 1536, 2048, 3072, 4096,
};

static int min_int(int a, int b) { return a < b ? a : b; }
static int max_int(int a, int b) { return a > b ? a : b; }
static int clamp_int(int v, int low, int high) { return min_int(max_int(v, low), high); }

/* GEOMETRY */
int lr_plane_width(const struct lr_tile *tile, int plane)
{
    return plane == LR_Y ? tile->width : tile->width / 2;
}

int lr_plane_height(const struct lr_tile *tile, int plane)
{
    return plane == LR_Y ? tile->height : tile->height / 2;
}

int lr_superblock_columns(const struct lr_tile *tile) { return (tile->width + 63) / 64; }
int lr_superblock_rows(const struct lr_tile *tile) { return (tile->height + 63) / 64; }

int lr_superblock_count(const struct lr_tile *tile)
{
    return lr_superblock_columns(tile) * lr_superblock_rows(tile);
}

int lr_stripe(int plane, int row)
{
    return plane == LR_Y ? (row + 3) / 64 : (row + 2) / 32;
}

/* SAMPLE FETCH */
int lr_fetch(const struct lr_tile *tile, int plane, int stripe, int row, int column)
{
    int width = lr_plane_width(tile, plane);
    int height = lr_plane_height(tile, plane);
    int top = plane == LR_Y ? 64 * stripe - 3 : 32 * stripe - 2;
    int bottom = plane == LR_Y ? 64 * stripe + 60 : 32 * stripe + 29;
    int x = clamp_int(column, 0, width - 1);
    int y;
    int source;

    if (row >= top && row <= bottom) {
        y = clamp_int(row, 0, height - 1);
        source = LR_FROM_CDEF;
    } else if (row < top && stripe == 0) {
        y = 0;
        source = LR_FROM_CDEF;
    } else if (row < top) {
        y = max_int(row, top - 2);
        source = LR_FROM_PRE;
    } else if (bottom >= height - 1) {
        y = min_int(row, height - 1);
        source = LR_FROM_CDEF;
    } else {
        y = min_int(min_int(row, bottom + 2), height - 1);
        source = LR_FROM_PRE;
    }

    if (tile->observe)
        tile->observe(tile->context, plane, source, y, x);
    return source == LR_FROM_CDEF ? tile->cdef[plane][y * width + x] : tile->pre[plane][y * width + x];
}

/* CLASSIFIER */
int lr_classify(const struct lr_tile *tile, int plane, int stripe, int row, int column)
{
    int v[5][5];
    int vertical = 0, horizontal = 0, diagonal0 = 0, diagonal1 = 0;

    for (int a = 0; a < 5; a++)
        for (int b = 0; b < 5; b++)
            v[a][b] = lr_fetch(tile, plane, stripe, row + a - 2, column + b - 2);

    for (int i = 1; i <= 3; i++) {
        for (int j = 1; j <= 3; j++) {
            int q2 = 2 * v[i][j];
            vertical += abs(q2 - v[i - 1][j] - v[i + 1][j]);
            horizontal += abs(q2 - v[i][j - 1] - v[i][j + 1]);
            diagonal0 += abs(q2 - v[i - 1][j - 1] - v[i + 1][j + 1]);
            diagonal1 += abs(q2 - v[i - 1][j + 1] - v[i + 1][j - 1]);
        }
    }

    int activity = vertical + horizontal;
    int ghv = abs(vertical - horizontal);
    int gd = abs(diagonal0 - diagonal1);
    int limit = activity >> 3;
    int direction;

    if (ghv <= limit && gd <= limit)
        direction = 0;
    else if (ghv >= gd && vertical > horizontal)
        direction = 1;
    else if (ghv >= gd)
        direction = 2;
    else
        direction = 3;

    int level = 0;
    for (int k = 0; k < 15; k++)
        if (activity_thresholds[k] <= activity)
            level++;

    return 16 * direction + level;
}

/* FILTER */
int lr_effective_mode(int mode)
{
    return mode == LR_RESERVED ? LR_OFF : mode;
}

static int pair_difference(const struct lr_tile *tile, int plane, int stripe, int row, int column,
                           int reference, const int offset[2])
{
    int plus = lr_fetch(tile, plane, stripe, row + offset[0], column + offset[1]);
    int minus = lr_fetch(tile, plane, stripe, row - offset[0], column - offset[1]);
    return (plus - reference) + (minus - reference);
}

/* Every tap is fetched in every mode, so that an observer sees the window. */
int lr_sample(const struct lr_tile *tile, int plane, int row, int column, int lane,
              const struct lr_unit *unit, struct lr_sample_info *info)
{
    int stripe = lr_stripe(plane, row);
    int centre = lr_fetch(tile, plane, stripe, row, column);
    int difference[12];
    int weight_index[12];

    if (plane == LR_Y) {
        for (int m = 0; m < 12; m++) {
            difference[m] = pair_difference(tile, plane, stripe, row, column, centre, luma_pairs[m]);
            weight_index[m] = m;
        }
    } else {
        int luma = lr_fetch(tile, LR_Y, stripe, 2 * row, 2 * column);
        for (int m = 0; m < 6; m++) {
            difference[m] = pair_difference(tile, plane, stripe, row, column, centre, chroma_pairs[m]);
            weight_index[m] = m;
            difference[m + 6] = pair_difference(tile, LR_Y, stripe, 2 * row, 2 * column, luma, chroma_pairs[m]);
            weight_index[m + 6] = m + 7;
        }
    }

    int class_index = lr_classify(tile, plane, stripe, row, column);
    int mode = lr_effective_mode(unit->mode);
    int entry = -1;
    int weight[LR_TAPS] = {0};

    if (mode == LR_CLASSIFIED) {
        entry = 64 * tile->qset + class_index;
        for (int k = 0; k < LR_TAPS; k++)
            weight[k] = tile->bank[lane][entry][k];
    } else if (mode == LR_NONSEPARABLE) {
        for (int k = 0; k < LR_TAPS; k++)
            weight[k] = unit->coeff[k];
    }

    int out = centre;
    int clipped = 0;
    if (mode != LR_OFF) {
        long sum = 64;
        for (int m = 0; m < 12; m++)
            sum += (long)weight[weight_index[m]] * difference[m];

        /* floor division, C leaves >> of negatives to the compiler */
        long correction = sum >= 0 ? sum / 128 : -((-sum + 127) / 128);
        long value = centre + correction;
        out = (int)(value < 0 ? 0 : value > 1023 ? 1023 : value);
        clipped = out != value;
    }

    if (info) {
        info->class_index = class_index;
        info->entry = entry;
        info->clipped = clipped;
    }
    return out;
}

/* STREAM ORDER */
struct superblock {
    int index;
    int row;            /* k */
    int column;         /* x */
    int height;         /* h */
    int width;          /* w */
    int last_column;
};

static struct superblock superblock_at(const struct lr_tile *tile, int index)
{
    struct superblock sb;
    int columns = lr_superblock_columns(tile);

    sb.index = index;
    sb.row = index / columns;
    sb.column = index % columns;
    sb.height = min_int(64, tile->height - 64 * sb.row);
    sb.width = min_int(64, tile->width - 64 * sb.column);
    sb.last_column = sb.column == columns - 1;
    return sb;
}

static int scale_of(int plane) { return plane == LR_Y ? 1 : 2; }

static size_t send_row(const struct lr_tile *tile, const uint16_t *picture, const struct superblock *sb,
                       int plane, int local_row, struct lr_beat *out, size_t count)
{
    int scale = scale_of(plane);
    int width = lr_plane_width(tile, plane);
    int row = 64 * sb->row / scale + local_row;
    int first = 64 * sb->column / scale;
    int transfers = sb->width / scale / 4;

    for (int j = 0; j < transfers; j++, count++) {
        if (!out)
            continue;
        struct lr_beat *beat = &out[count];
        beat->last = 0;
        beat->plane = plane;
        beat->row = row;
        beat->column = first + 4 * j;
        beat->superblock = sb->index;
        for (int i = 0; i < LR_LANES; i++)
            beat->sample[i] = picture[row * width + first + 4 * j + i];
    }
    return count;
}

size_t lr_cdef_stream(const struct lr_tile *tile, struct lr_beat *out)
{
    size_t count = 0;

    for (int n = 0; n < lr_superblock_count(tile); n++) {
        struct superblock sb = superblock_at(tile, n);
        for (int plane = LR_Y; plane <= LR_CR; plane++)
            for (int r = 0; r < sb.height / scale_of(plane); r++)
                count = send_row(tile, tile->cdef[plane], &sb, plane, r, out, count);
        if (out)
            out[count - 1].last = 1;
    }
    return count;
}

size_t lr_bnd_stream(const struct lr_tile *tile, struct lr_beat *out)
{
    static const int below[3][2] = {{61, 62}, {30, 31}, {30, 31}};
    static const int above[3][2] = {{59, 60}, {28, 29}, {28, 29}};
    size_t count = 0;

    for (int n = 0; n < lr_superblock_count(tile); n++) {
        struct superblock sb = superblock_at(tile, n);
        if (sb.height < 62)
            continue;
        for (int plane = LR_Y; plane <= LR_CR; plane++)
            for (int r = 0; r < 2; r++)
                if (below[plane][r] < sb.height / scale_of(plane))
                    count = send_row(tile, tile->pre[plane], &sb, plane, below[plane][r], out, count);
        for (int plane = LR_Y; plane <= LR_CR; plane++)
            for (int r = 0; r < 2; r++)
                count = send_row(tile, tile->pre[plane], &sb, plane, above[plane][r], out, count);
        if (out)
            out[count - 1].last = 1;
    }
    return count;
}

/* OUTPUT ORDER */
static uint32_t cdef_base(const struct lr_tile *tile, int index)
{
    uint32_t base = 0;

    for (int n = 0; n < index; n++) {
        struct superblock sb = superblock_at(tile, n);
        base += sb.height * sb.width / 4 + 2 * (sb.height / 2) * (sb.width / 8);
    }
    return base;
}

static uint32_t completing_index(const struct superblock *sb, uint32_t base, int plane, int r, int j)
{
    int luma_rows = sb->height;
    int chroma_rows = sb->height / 2;
    int luma_transfers = sb->width / 4;
    int chroma_transfers = sb->width / 8;

    if (plane == LR_Y) {
        if (r + 3 <= 60 && r + 3 <= luma_rows - 1 && 4 * j + 3 <= sb->width - 1)
            return base + (uint32_t)((r + 3) * luma_transfers + j);
        return LR_NO_INDEX;
    }

    if (r + 2 <= 29 && r + 2 <= chroma_rows - 1 && 4 * j + 3 <= sb->width / 2 - 1) {
        uint32_t offset = (uint32_t)(luma_rows * luma_transfers);
        if (plane == LR_CR)
            offset += (uint32_t)(chroma_rows * chroma_transfers);
        return base + offset + (uint32_t)((r + 2) * chroma_transfers + j);
    }
    return LR_NO_INDEX;
}

static size_t output_rows(const struct lr_tile *tile, const struct superblock *sb, uint32_t base, int plane,
                          int first_row, int last_row, int apron, struct lr_transfer *out, size_t count)
{
    int scale = scale_of(plane);
    int margin = plane == LR_Y ? 3 : 2;
    int main_last = plane == LR_Y ? 60 : 29;
    int width = lr_plane_width(tile, plane);
    int first_column = -margin;
    int last_column = sb->last_column ? sb->width / scale - 1 : main_last;
    int transfers = (last_column - first_column + 1 + 3) / 4;
    int origin_row = 64 * sb->row / scale;
    int origin_column = 64 * sb->column / scale;
    const struct lr_unit *unit = &tile->units[3 * sb->index + plane];

    for (int r = first_row; r <= last_row; r++) {
        for (int j = 0; j < transfers; j++, count++) {
            if (!out)
                continue;
            struct lr_transfer *t = &out[count];
            t->plane = plane;
            t->eol = j == transfers - 1;
            t->last = 0;
            t->mode = lr_effective_mode(unit->mode);
            t->cdef_index = apron ? LR_NO_INDEX : completing_index(sb, base, plane, r, j);
            t->row = origin_row + r;
            t->column = origin_column + first_column + 4 * j;
            t->superblock = sb->index;
            t->apron = apron;
            t->mask = 0;
            for (int i = 0; i < LR_LANES; i++) {
                int local = first_column + 4 * j + i;
                int column = origin_column + local;
                t->sample[i] = 0;
                if (local > last_column || column < 0 || column >= width)
                    continue;
                t->mask |= 1 << i;
                t->sample[i] = (uint16_t)lr_sample(tile, plane, t->row, column, i, unit, NULL);
            }
        }
    }
    return count;
}

size_t lr_filter_tile(const struct lr_tile *tile, struct lr_transfer *out)
{
    size_t count = 0;

    for (int n = 0; n < lr_superblock_count(tile); n++) {
        struct superblock sb = superblock_at(tile, n);
        uint32_t base = cdef_base(tile, n);

        for (int plane = LR_Y; plane <= LR_CR; plane++) {
            int scale = scale_of(plane);
            int margin = plane == LR_Y ? 3 : 2;
            int main_last = plane == LR_Y ? 60 : 29;
            int first_row = sb.row == 0 ? 0 : -margin;
            int last_row = min_int(main_last, sb.height / scale - 1);
            count = output_rows(tile, &sb, base, plane, first_row, last_row, 0, out, count);
        }

        if (sb.row == lr_superblock_rows(tile) - 1 && sb.height >= 62) {
            for (int plane = LR_Y; plane <= LR_CR; plane++) {
                int scale = scale_of(plane);
                int main_last = plane == LR_Y ? 60 : 29;
                count = output_rows(tile, &sb, base, plane, main_last + 1, sb.height / scale - 1, 1, out, count);
            }
        }

        if (out)
            out[count - 1].last = 1;
    }
    return count;
}

/* PACKING */
static void put_bits(uint32_t *word, int lsb, int width, uint32_t value)
{
    for (int b = 0; b < width; b++) {
        int bit = lsb + b;
        if ((value >> b) & 1)
            word[bit / 32] |= 1u << (bit % 32);
    }
}

void lr_pack_coeff(const int coeff[LR_TAPS], uint32_t word[4])
{
    for (int w = 0; w < 4; w++)
        word[w] = 0;
    for (int k = 0; k < LR_TAPS; k++)
        put_bits(word, 9 * k, 9, (uint32_t)coeff[k] & 0x1FF);
}

void lr_pack_param(const struct lr_unit *unit, uint32_t word[4])
{
    lr_pack_coeff(unit->coeff, word);
    put_bits(word, 117, 2, (uint32_t)unit->mode & 3);
    put_bits(word, 119, 2, (uint32_t)unit->plane & 3);
    put_bits(word, 121, 7, (uint32_t)unit->reserved & 0x7F);
}

uint64_t lr_pack_samples(const uint16_t sample[LR_LANES])
{
    uint64_t data = 0;

    for (int i = 0; i < LR_LANES; i++)
        data |= (uint64_t)(sample[i] & 0x3FF) << (10 * i);
    return data;
}
