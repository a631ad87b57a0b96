/* Builds, checks and writes the Reedmace-LR test cases. */
#define _POSIX_C_SOURCE 200809L

#include "lr_model.h"

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#define DEFAULT_SEED 1

/* RANDOM NUMBERS */
struct rng {
    uint64_t state;
};

static uint64_t next_random(struct rng *rng)
{
    uint64_t z = (rng->state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static int uniform(struct rng *rng, int low, int high)
{
    return low + (int)(next_random(rng) % (uint64_t)(high - low + 1));
}

/* magnitude from low to high with a random sign */
static int signed_uniform(struct rng *rng, int low, int high)
{
    int magnitude = uniform(rng, low, high);
    return uniform(rng, 0, 1) ? magnitude : -magnitude;
}

static struct rng make_rng(unsigned seed, int content, int stream)
{
    struct rng rng = {((uint64_t)seed << 32) ^ ((uint64_t)content << 8) ^ (uint64_t)stream};
    next_random(&rng);
    return rng;
}

static int clamp_sample(int v) { return v < 0 ? 0 : v > 1023 ? 1023 : v; }

static void *allocate(size_t count, size_t size)
{
    void *p = calloc(count ? count : 1, size);
    if (!p) {
        fprintf(stderr, "lr_cases: out of memory\n");
        exit(2);
    }
    return p;
}

/* PICTURES */

/* integer sine of a 256-step phase, -128 to 128 */
static int wave(int phase)
{
    int t = phase & 127;
    int v = t * (128 - t) / 32;
    return (phase & 128) ? -v : v;
}

static const int directions[8][2] = {
    {1, 0}, {0, 1}, {1, 1}, {1, -1}, {2, 1}, {1, 2}, {2, -1}, {1, -2},
};

static const int amplitudes[10] = {2, 4, 8, 16, 32, 56, 90, 140, 200, 260};

enum pattern { GRATING, SQUARE, NOISE, EDGE, CHECKER, FLAT, RAMP, PATTERNS };

static void paint_natural(uint16_t *picture, int width, int height, struct rng *rng, int busy, int strongest)
{
    int *value = allocate((size_t)width * height, sizeof *value);

    /* smooth background */
    int level = uniform(rng, 300, 700);
    int slope_x = uniform(rng, -24, 24);
    int slope_y = uniform(rng, -24, 24);
    int period = uniform(rng, 64, 200);
    int swing = uniform(rng, 20, 120);
    const int *bend = directions[uniform(rng, 0, 7)];
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++)
            value[y * width + x] = level + (slope_x * x + slope_y * y) / 16
                                   + swing * wave((bend[0] * x + bend[1] * y) * 256 / period) / 128;

    /* patches */
    int patches = busy * width * height / 1024 + 1;
    for (int p = 0; p < patches; p++) {
        int type = uniform(rng, 0, PATTERNS - 1);
        int cx = uniform(rng, 0, width - 1);
        int cy = uniform(rng, 0, height - 1);
        int rx = uniform(rng, 3, 20);
        int ry = uniform(rng, 3, 20);
        int ellipse = uniform(rng, 0, 1);
        int amplitude = amplitudes[uniform(rng, 0, strongest)];
        amplitude = amplitude * uniform(rng, 3, 5) / 4;
        const int *d = directions[uniform(rng, 0, 7)];
        int stride = uniform(rng, 2, 20);
        int phase = uniform(rng, 0, 255);
        int cell = uniform(rng, 1, 4);
        int nx = uniform(rng, -4, 4);
        int ny = uniform(rng, -4, 4);
        int flat = uniform(rng, 100, 900);

        for (int y = cy - ry; y <= cy + ry; y++) {
            for (int x = cx - rx; x <= cx + rx; x++) {
                if (y < 0 || y >= height || x < 0 || x >= width)
                    continue;
                int ex = x - cx, ey = y - cy;
                if (ellipse && ex * ex * ry * ry + ey * ey * rx * rx > rx * rx * ry * ry)
                    continue;
                int *v = &value[y * width + x];
                int along = d[0] * x + d[1] * y;
                switch (type) {
                case GRATING:
                    *v += amplitude * wave(phase + along * 256 / stride) / 128;
                    break;
                case SQUARE:
                    *v += wave(phase + along * 256 / stride) >= 0 ? amplitude : -amplitude;
                    break;
                case NOISE:
                    *v += uniform(rng, -amplitude, amplitude);
                    break;
                case EDGE:
                    *v += nx * ex + ny * ey > 0 ? amplitude : -amplitude / 2;
                    break;
                case CHECKER:
                    *v += ((x / cell + y / cell) & 1) ? amplitude : -amplitude;
                    break;
                case FLAT:
                    *v = flat;
                    break;
                default:
                    *v = flat + (nx * ex + ny * ey) * amplitude / 64;
                    break;
                }
            }
        }
    }

    for (size_t i = 0; i < (size_t)width * height; i++)
        picture[i] = (uint16_t)clamp_sample(value[i]);
    free(value);
}

/* The pre-CDEF picture differs from the CDEF one in every sample. */
static void derive_pre(uint16_t *pre, const uint16_t *cdef, size_t count, struct rng *rng, int low, int high)
{
    for (size_t i = 0; i < count; i++) {
        int delta = signed_uniform(rng, low, high);
        int v = clamp_sample(cdef[i] + delta);
        if (v == cdef[i] || abs(v - cdef[i]) < low)
            v = clamp_sample(cdef[i] - delta);
        pre[i] = (uint16_t)v;
    }
}

/* CASE DATA */
struct bank_load {
    int mask;
    int entry;
    int coeff[LR_TAPS];
};

struct case_spec;

struct case_data {
    const struct case_spec *spec;
    unsigned seed;
    struct lr_tile tile;
    struct bank_load *loads;
    int load_count;
    uint8_t loaded[LR_LANES][LR_ENTRIES];
    struct rng picture_rng;
    struct rng param_rng;
    struct rng bank_rng;
};

struct case_spec {
    const char *name;
    int width;
    int height;
    int qset;
    int content;
    void (*build)(struct case_data *data);
};

static int units_of(const struct case_data *data) { return lr_superblock_count(&data->tile); }

static struct lr_unit *unit_of(struct case_data *data, int superblock, int plane)
{
    return &data->tile.units[3 * superblock + plane];
}

static void allocate_tile(struct case_data *data)
{
    struct lr_tile *tile = &data->tile;

    tile->width = data->spec->width;
    tile->height = data->spec->height;
    tile->qset = data->spec->qset;
    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        size_t count = (size_t)lr_plane_width(tile, plane) * lr_plane_height(tile, plane);
        tile->cdef[plane] = allocate(count, sizeof(uint16_t));
        tile->pre[plane] = allocate(count, sizeof(uint16_t));
    }
    tile->units = allocate((size_t)3 * lr_superblock_count(tile), sizeof(struct lr_unit));
    data->loads = allocate(4 * LR_ENTRIES, sizeof(struct bank_load));
}

static void free_case(struct case_data *data)
{
    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        free(data->tile.cdef[plane]);
        free(data->tile.pre[plane]);
    }
    free(data->tile.units);
    free(data->loads);
}

static size_t plane_size(const struct case_data *data, int plane)
{
    return (size_t)lr_plane_width(&data->tile, plane) * lr_plane_height(&data->tile, plane);
}

static void paint_case(struct case_data *data, int busy)
{
    struct lr_tile *tile = &data->tile;

    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        int width = lr_plane_width(tile, plane);
        int height = lr_plane_height(tile, plane);
        paint_natural(tile->cdef[plane], width, height, &data->picture_rng,
                      plane == LR_Y ? busy : busy * 2 / 3 + 1, plane == LR_Y ? 9 : 7);
        derive_pre(tile->pre[plane], tile->cdef[plane], plane_size(data, plane), &data->picture_rng, 1, 3);
    }
}

/* COEFFICIENTS */
static void moderate_coeffs(struct rng *rng, int coeff[LR_TAPS])
{
    for (int k = 0; k < LR_TAPS; k++)
        coeff[k] = uniform(rng, 0, 3) == 0 ? uniform(rng, -48, 48) : uniform(rng, -12, 20);
}

static void extreme_coeffs(struct rng *rng, int coeff[LR_TAPS])
{
    int count = uniform(rng, 1, 2);
    for (int c = 0; c < count; c++) {
        int k = uniform(rng, 0, LR_TAPS - 1);
        coeff[k] = uniform(rng, 0, 1) ? 255 : -256;
    }
}

static void set_unit(struct case_data *data, int superblock, int plane, int mode)
{
    struct lr_unit *unit = unit_of(data, superblock, plane);

    unit->mode = mode;
    unit->plane = plane;
    unit->reserved = 0;
    moderate_coeffs(&data->param_rng, unit->coeff);
    if (uniform(&data->param_rng, 0, 5) == 0)
        extreme_coeffs(&data->param_rng, unit->coeff);
}

/* One off unit a plane, and at least one of each filtering mode. */
static void mixed_modes(struct case_data *data)
{
    int count = units_of(data);
    int *modes = allocate((size_t)count, sizeof *modes);

    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        for (int n = 0; n < count; n++) {
            int pick = uniform(&data->param_rng, 0, 1);
            modes[n] = n < 3 ? n : pick ? LR_CLASSIFIED : LR_NONSEPARABLE;
        }
        for (int n = count - 1; n > 0; n--) {
            int m = uniform(&data->param_rng, 0, n);
            int t = modes[n];
            modes[n] = modes[m];
            modes[m] = t;
        }
        for (int n = 0; n < count; n++)
            set_unit(data, n, plane, modes[n]);
    }
    free(modes);
}

static void all_modes(struct case_data *data, int mode)
{
    for (int n = 0; n < units_of(data); n++)
        for (int plane = LR_Y; plane <= LR_CR; plane++)
            set_unit(data, n, plane, mode);
}

/* BANKS */
static void add_load(struct case_data *data, int mask, int entry, int extreme_chance)
{
    struct bank_load *load = &data->loads[data->load_count++];

    load->mask = mask;
    load->entry = entry;
    moderate_coeffs(&data->bank_rng, load->coeff);
    if (extreme_chance && uniform(&data->bank_rng, 0, extreme_chance - 1) == 0)
        extreme_coeffs(&data->bank_rng, load->coeff);
}

/* full loads of the quantizer set, then single-lane overrides */
static void common_bank(struct case_data *data)
{
    int base = 64 * data->tile.qset;

    for (int c = 0; c < 64; c++)
        add_load(data, 0xF, base + c, 16);
    for (int c = 0; c < 16; c++) {
        int lane = uniform(&data->bank_rng, 0, 3);
        add_load(data, 1 << lane, base + uniform(&data->bank_rng, 0, 63), 0);
    }
}

static void lane_bank(struct case_data *data, const int *masks, int mask_count)
{
    int base = 64 * data->tile.qset;

    for (int c = 0; c < 64; c++)
        for (int m = 0; m < mask_count; m++)
            add_load(data, masks[m], base + c, 24);
}

static void apply_loads(struct case_data *data)
{
    for (int n = 0; n < data->load_count; n++) {
        const struct bank_load *load = &data->loads[n];
        for (int lane = 0; lane < LR_LANES; lane++) {
            if (!(load->mask & (1 << lane)))
                continue;
            for (int k = 0; k < LR_TAPS; k++)
                data->tile.bank[lane][load->entry][k] = (int16_t)load->coeff[k];
            data->loaded[lane][load->entry] = 1;
        }
    }
}

/* CASE BUILDERS */
static void build_mixed(struct case_data *data)
{
    paint_case(data, 3);
    mixed_modes(data);
    common_bank(data);
}

static void build_workload(struct case_data *data)
{
    paint_case(data, 4);
    mixed_modes(data);
    common_bank(data);
}

static void build_small(struct case_data *data)
{
    paint_case(data, 4);
    set_unit(data, 0, LR_Y, LR_CLASSIFIED);
    set_unit(data, 0, LR_CB, LR_NONSEPARABLE);
    set_unit(data, 0, LR_CR, LR_OFF);
    common_bank(data);
}

/* Neighbours differ in mode across columns, rows and planes. */
static void build_units(struct case_data *data)
{
    static const int cycle[3] = {LR_OFF, LR_CLASSIFIED, LR_NONSEPARABLE};
    int columns = lr_superblock_columns(&data->tile);

    paint_case(data, 3);
    for (int n = 0; n < units_of(data); n++) {
        for (int plane = LR_Y; plane <= LR_CR; plane++) {
            set_unit(data, n, plane, cycle[(n % columns + 2 * (n / columns) + plane) % 3]);
            unit_of(data, n, plane)->reserved = uniform(&data->param_rng, 0, 127);
        }
    }

    /* reserved mode on a unit that is off anyway */
    unit_of(data, 0, LR_Y)->mode = LR_RESERVED;
    common_bank(data);
}

/* One non-zero coefficient a unit on a flat picture with impulses. */
static void build_taps(struct case_data *data)
{
    static const int plane_offset[3] = {0, 5, 9};
    static const int weights[8] = {64, -64, 96, -96, 32, -128, 48, 127};
    struct lr_tile *tile = &data->tile;

    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        int width = lr_plane_width(tile, plane);
        int height = lr_plane_height(tile, plane);
        uint16_t *picture = tile->cdef[plane];
        for (size_t i = 0; i < plane_size(data, plane); i++)
            picture[i] = 512;
        for (int y = 0; y + 7 < height; y += 8) {
            for (int x = 0; x + 7 < width; x += 8) {
                int height_of = signed_uniform(&data->picture_rng, 64, 200);
                int py = y + uniform(&data->picture_rng, 0, 1);
                int px = x + uniform(&data->picture_rng, 0, 1);
                picture[py * width + px] = (uint16_t)(512 + height_of);
            }
        }
        derive_pre(tile->pre[plane], picture, plane_size(data, plane), &data->picture_rng, 1, 2);
    }

    for (int n = 0; n < units_of(data); n++) {
        for (int plane = LR_Y; plane <= LR_CR; plane++) {
            struct lr_unit *unit = unit_of(data, n, plane);
            unit->mode = LR_NONSEPARABLE;
            unit->plane = plane;
            unit->reserved = 0;
            memset(unit->coeff, 0, sizeof unit->coeff);
            unit->coeff[(n + plane_offset[plane]) % LR_TAPS] = weights[(3 * n + plane) % 8];
        }
    }
    common_bank(data);
}

/* Strong texture and a distinct pre-CDEF picture around every stripe edge. */
static void build_rows3(struct case_data *data)
{
    struct lr_tile *tile = &data->tile;
    int width = tile->width;

    paint_case(data, 3);
    for (int y = 0; y < tile->height; y++) {
        if (y % 64 < 59)
            continue;
        for (int x = 0; x < width; x++) {
            int texture = 512 + uniform(&data->picture_rng, -220, 220) + 150 * wave(x * 256 / 5 + 40 * y) / 128;
            tile->cdef[LR_Y][y * width + x] = (uint16_t)clamp_sample(texture);
        }
    }

    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        int plane_width = lr_plane_width(tile, plane);
        int edge = plane == LR_Y ? 59 : 28;
        int period = plane == LR_Y ? 64 : 32;
        for (int y = 0; y < lr_plane_height(tile, plane); y++) {
            if (y % period < edge)
                continue;
            derive_pre(&tile->pre[plane][y * plane_width], &tile->cdef[plane][y * plane_width],
                       (size_t)plane_width, &data->picture_rng, 40, 120);
        }
    }

    for (int n = 0; n < units_of(data); n++) {
        set_unit(data, n, LR_Y, n % 2 ? LR_CLASSIFIED : LR_NONSEPARABLE);
        for (int plane = LR_CB; plane <= LR_CR; plane++) {
            struct lr_unit *unit = unit_of(data, n, plane);
            set_unit(data, n, plane, LR_NONSEPARABLE);
            for (int k = 7; k < LR_TAPS; k++)
                unit->coeff[k] = signed_uniform(&data->param_rng, 8, 40);
        }
    }
    common_bank(data);
}

static void build_bank_a(struct case_data *data)
{
    static const int masks[4] = {0x1, 0x2, 0x4, 0x8};

    paint_case(data, 4);
    all_modes(data, LR_CLASSIFIED);
    lane_bank(data, masks, 4);
}

/* overlapping masks: lane 0 from 0x1, lane 1 from 0x6, lane 2 from 0x4, lane 3 from 0xF */
static void build_bank_b(struct case_data *data)
{
    static const int masks[4] = {0xF, 0x6, 0x4, 0x1};

    paint_case(data, 4);
    all_modes(data, LR_CLASSIFIED);
    lane_bank(data, masks, 4);
}

static const struct case_spec cases[] = {
    {"workload", 256, 128, 1, 1, build_workload},
    {"edge32", 544, 96, 0, 2, build_mixed},
    {"edge60", 136, 124, 2, 3, build_mixed},
    {"edge62", 120, 190, 3, 4, build_mixed},
    {"units", 1088, 72, 2, 5, build_units},
    {"taps", 256, 256, 0, 6, build_taps},
    {"rows3", 128, 192, 3, 7, build_rows3},
    {"small", 64, 64, 1, 8, build_small},
    {"bank_a", 64, 128, 2, 9, build_bank_a},
    {"bank_b", 64, 128, 2, 9, build_bank_b},
    {"edge8", 72, 128, 1, 10, build_mixed},
};

#define CASE_COUNT ((int)(sizeof cases / sizeof cases[0]))

/* MODEL RUN */
struct run {
    struct lr_beat *cdef;
    size_t cdef_count;
    struct lr_beat *bnd;
    size_t bnd_count;
    struct lr_transfer *wb;
    size_t wb_count;
};

static void run_model(const struct case_data *data, struct run *run, long drop)
{
    run->cdef_count = lr_cdef_stream(&data->tile, NULL);
    run->cdef = allocate(run->cdef_count, sizeof *run->cdef);
    lr_cdef_stream(&data->tile, run->cdef);

    run->bnd_count = lr_bnd_stream(&data->tile, NULL);
    run->bnd = allocate(run->bnd_count, sizeof *run->bnd);
    lr_bnd_stream(&data->tile, run->bnd);

    run->wb_count = lr_filter_tile(&data->tile, NULL);
    run->wb = allocate(run->wb_count, sizeof *run->wb);
    lr_filter_tile(&data->tile, run->wb);

    /* deliberate fault for testing the checks */
    if (drop >= 0 && (size_t)drop < run->wb_count) {
        memmove(&run->wb[drop], &run->wb[drop + 1], (run->wb_count - drop - 1) * sizeof *run->wb);
        run->wb_count--;
    }
}

static void free_run(struct run *run)
{
    free(run->cdef);
    free(run->bnd);
    free(run->wb);
}

/* SELF-CHECK */
struct watch {
    const struct lr_tile *tile;
    uint32_t *arrival[3];
    uint8_t *carried[3];
    uint8_t *read[3];
    uint32_t latest;
    int latest_pre[3];
    int uncarried;
};

static void observe(void *context, int plane, int source, int row, int column)
{
    struct watch *watch = context;

    if (source == LR_FROM_CDEF) {
        uint32_t index = watch->arrival[plane][row * lr_plane_width(watch->tile, plane) + column];
        if (index > watch->latest || watch->latest == LR_NO_INDEX)
            watch->latest = index;
        return;
    }
    watch->read[plane][row] = 1;
    if (!watch->carried[plane][row])
        watch->uncarried++;
    if (row > watch->latest_pre[plane])
        watch->latest_pre[plane] = row;
}

struct summary {
    long histogram[2][64];
    long classified[2];
    long filtered;
    long clipped;
    int errors;
};

static int fail(struct summary *summary, const char *name, const char *what, long where)
{
    if (summary->errors < 10)
        fprintf(stderr, "lr_cases: %s: %s (at %ld)\n", name, what, where);
    summary->errors++;
    return 0;
}

static size_t expected_bnd(const struct lr_tile *tile)
{
    size_t count = 0;

    for (int k = 0; k < lr_superblock_rows(tile); k++) {
        int h = tile->height - 64 * k < 64 ? tile->height - 64 * k : 64;
        if (h < 62)
            continue;
        size_t below = h == 64 ? 2 : 1;
        count += (size_t)(below + 2) * (tile->width / 4 + 2 * (tile->width / 8));
    }
    return count;
}

static size_t expected_wb(const struct lr_tile *tile)
{
    size_t count = 0;

    for (int x = 0; x < lr_superblock_columns(tile); x++) {
        int w = tile->width - 64 * x < 64 ? tile->width - 64 * x : 64;
        int last = x == lr_superblock_columns(tile) - 1;
        int luma = last ? (w + 3 + 3) / 4 : 16;
        int chroma = last ? (w / 2 + 2 + 3) / 4 : 8;
        count += (size_t)tile->height * (luma + chroma);
    }
    return count;
}

static void check_streams(const struct case_data *data, const struct run *run, struct summary *summary)
{
    const struct lr_tile *tile = &data->tile;
    const char *name = data->spec->name;
    int superblocks = lr_superblock_count(tile);

    if (run->cdef_count != (size_t)tile->width * tile->height * 3 / 8)
        fail(summary, name, "cdef transfer count", (long)run->cdef_count);
    if (run->bnd_count != expected_bnd(tile))
        fail(summary, name, "bnd transfer count", (long)run->bnd_count);
    if (run->wb_count != expected_wb(tile))
        fail(summary, name, "wb transfer count", (long)run->wb_count);

    int lasts = 0;
    for (size_t n = 0; n < run->cdef_count; n++) {
        int end = n + 1 == run->cdef_count || run->cdef[n + 1].superblock != run->cdef[n].superblock;
        if (run->cdef[n].last != end)
            fail(summary, name, "cdef_last placement", (long)n);
        lasts += run->cdef[n].last;
    }
    if (lasts != superblocks)
        fail(summary, name, "cdef_last count", lasts);

    for (size_t n = 0; n < run->bnd_count; n++) {
        int end = n + 1 == run->bnd_count || run->bnd[n + 1].superblock != run->bnd[n].superblock;
        if (run->bnd[n].last != end)
            fail(summary, name, "bnd_last placement", (long)n);
    }

    lasts = 0;
    size_t rows = 0;
    for (size_t n = 0; n < run->wb_count; n++) {
        const struct lr_transfer *t = &run->wb[n];
        int end = n + 1 == run->wb_count || run->wb[n + 1].superblock != t->superblock;
        int row_end = n + 1 == run->wb_count || run->wb[n + 1].row != t->row
                      || run->wb[n + 1].plane != t->plane || run->wb[n + 1].superblock != t->superblock;
        if (t->last != end)
            fail(summary, name, "wb_last placement", (long)n);
        if (t->eol != row_end)
            fail(summary, name, "wb_eol placement", (long)n);
        lasts += t->last;
        rows += (size_t)t->eol;
    }
    if (lasts != superblocks)
        fail(summary, name, "wb_last count", lasts);
    if (rows != (size_t)lr_superblock_columns(tile) * 2 * tile->height)
        fail(summary, name, "output row count", (long)rows);
}

static void check_outputs(const struct case_data *data, const struct run *run, struct summary *summary)
{
    const struct lr_tile *tile = &data->tile;
    const char *name = data->spec->name;
    struct lr_tile watched = *tile;
    struct watch watch = {0};
    uint8_t *seen[3];
    uint32_t previous_index = LR_NO_INDEX;

    watch.tile = tile;
    watched.observe = observe;
    watched.context = &watch;
    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        size_t count = plane_size(data, plane);
        seen[plane] = allocate(count, 1);
        watch.arrival[plane] = allocate(count, sizeof(uint32_t));
        watch.carried[plane] = allocate((size_t)lr_plane_height(tile, plane), 1);
        watch.read[plane] = allocate((size_t)lr_plane_height(tile, plane), 1);
    }

    for (size_t n = 0; n < run->cdef_count; n++) {
        const struct lr_beat *beat = &run->cdef[n];
        int width = lr_plane_width(tile, beat->plane);
        for (int i = 0; i < LR_LANES; i++)
            watch.arrival[beat->plane][beat->row * width + beat->column + i] = (uint32_t)n;
    }
    for (size_t n = 0; n < run->bnd_count; n++)
        watch.carried[run->bnd[n].plane][run->bnd[n].row] = 1;

    for (size_t n = 0; n < run->wb_count; n++) {
        const struct lr_transfer *t = &run->wb[n];
        int plane = t->plane;
        int width = lr_plane_width(tile, plane);
        int height = lr_plane_height(tile, plane);
        int margin = plane == LR_Y ? 3 : 2;
        int superblock_row = t->superblock / lr_superblock_columns(tile);
        const struct lr_unit *unit = &tile->units[3 * t->superblock + plane];
        int centre_only = lr_effective_mode(unit->mode) == LR_NONSEPARABLE;

        for (int k = 0; k < LR_TAPS; k++)
            if (unit->coeff[k] && k != (plane == LR_Y ? 12 : 6))
                centre_only = 0;
        if (((t->column + margin) & 3) != 0)
            fail(summary, name, "transfer alignment", (long)n);
        if (t->mode != lr_effective_mode(unit->mode))
            fail(summary, name, "transfer mode", (long)n);
        if (t->row < 0 || t->row >= height)
            fail(summary, name, "row outside the picture", (long)n);

        watch.latest = LR_NO_INDEX;
        for (int p = 0; p < 3; p++)
            watch.latest_pre[p] = -1;

        for (int i = 0; i < LR_LANES; i++) {
            int column = t->column + i;
            int inside = column >= 0 && column < width;
            if (((t->mask >> i) & 1) != inside) {
                fail(summary, name, "mask bit", (long)n);
                continue;
            }
            if (!inside) {
                if (t->sample[i] != 0)
                    fail(summary, name, "masked sample not zero", (long)n);
                continue;
            }
            if (t->row >= 0 && t->row < height)
                seen[plane][t->row * width + column]++;

            struct lr_sample_info info;
            int out = lr_sample(&watched, plane, t->row, column, i, unit, &info);
            int centre = tile->cdef[plane][t->row * width + column];
            if (out != t->sample[i])
                fail(summary, name, "sample differs from a direct computation", (long)n);
            if ((t->mode == LR_OFF || centre_only) && out != centre)
                fail(summary, name, "off or centre-only unit changed a sample", (long)n);
            if (t->mode != LR_OFF) {
                summary->filtered++;
                summary->clipped += info.clipped;
            }
            if (t->mode == LR_CLASSIFIED) {
                summary->histogram[plane != LR_Y][info.class_index]++;
                summary->classified[plane != LR_Y]++;
                if (!data->loaded[i][info.entry])
                    fail(summary, name, "bank entry read but not loaded", (long)n);
            }
        }

        /* The completing CDEF transfer must be the last CDEF sample the window reads. */
        if (t->cdef_index != LR_NO_INDEX) {
            if (watch.latest != t->cdef_index)
                fail(summary, name, "cdef_index is not the window's last CDEF transfer", (long)n);
            if (previous_index != LR_NO_INDEX && t->cdef_index <= previous_index)
                fail(summary, name, "cdef_index not increasing", (long)n);
            previous_index = t->cdef_index;
            for (int p = 0; p < 3; p++) {
                int own = 64 * superblock_row / (p == LR_Y ? 1 : 2);
                if (watch.latest_pre[p] >= own)
                    fail(summary, name, "window with cdef_index reads a later pre-CDEF row", (long)n);
            }
        }
    }

    if (watch.uncarried)
        fail(summary, name, "pre-CDEF row read that the boundary stream does not carry", watch.uncarried);
    for (int plane = LR_Y; plane <= LR_CR; plane++) {
        for (int y = 0; y < lr_plane_height(tile, plane); y++)
            if (watch.carried[plane][y] != watch.read[plane][y])
                fail(summary, name, "boundary row carried but never read", y);
        for (size_t i = 0; i < plane_size(data, plane); i++)
            if (seen[plane][i] != 1)
                fail(summary, name, "sample not output exactly once", (long)i);
        free(seen[plane]);
        free(watch.arrival[plane]);
        free(watch.carried[plane]);
        free(watch.read[plane]);
    }
}

/* REPORT */
static int classes_used(const long *histogram)
{
    int used = 0;
    for (int c = 0; c < 64; c++)
        used += histogram[c] != 0;
    return used;
}

static void print_summary(const struct case_data *data, const struct run *run, const struct summary *summary)
{
    static const char *names[2] = {"luma", "chroma"};

    printf("%s: %dx%d qset %d, %d superblocks, cdef %zu, bnd %zu, prm %d, bank %d, wb %zu\n",
           data->spec->name, data->tile.width, data->tile.height, data->tile.qset,
           lr_superblock_count(&data->tile), run->cdef_count, run->bnd_count,
           3 * lr_superblock_count(&data->tile), data->load_count, run->wb_count);
    printf("  filtered samples %ld, clipped %ld\n", summary->filtered, summary->clipped);
    for (int g = 0; g < 2; g++) {
        if (!summary->classified[g]) {
            printf("  %s: no classified samples\n", names[g]);
            continue;
        }
        printf("  %s: %d classes over %ld classified samples\n", names[g], classes_used(summary->histogram[g]),
               summary->classified[g]);
        for (int direction = 0; direction < 4; direction++) {
            printf("    direction %d:", direction);
            for (int level = 0; level < 16; level++)
                printf(" %5ld", summary->histogram[g][16 * direction + level]);
            printf("\n");
        }
    }
}

/* FILES */
static void put_bits(uint32_t *word, int lsb, int width, uint32_t value)
{
    for (int b = 0; b < width; b++)
        if ((value >> b) & 1)
            word[(lsb + b) / 32] |= 1u << ((lsb + b) % 32);
}

static FILE *open_file(const char *folder, const char *file, unsigned seed)
{
    char path[1024];
    snprintf(path, sizeof path, "%s/%s", folder, file);
    FILE *out = fopen(path, "w");
    if (!out) {
        fprintf(stderr, "lr_cases: cannot write %s: %s\n", path, strerror(errno));
        exit(2);
    }
    fprintf(out, "// generated by model/lr_cases (seed %u); do not edit\n", seed);
    return out;
}

static void close_file(FILE *out)
{
    if (fclose(out) != 0) {
        fprintf(stderr, "lr_cases: write failed: %s\n", strerror(errno));
        exit(2);
    }
}

static void make_folder(const char *path)
{
    if (mkdir(path, 0755) != 0 && errno != EEXIST) {
        fprintf(stderr, "lr_cases: cannot create %s: %s\n", path, strerror(errno));
        exit(2);
    }
}

static void write_beats(const char *folder, const char *file, unsigned seed, const struct lr_beat *beats, size_t count)
{
    FILE *out = open_file(folder, file, seed);
    for (size_t n = 0; n < count; n++)
        fprintf(out, "%011llx\n",
                (unsigned long long)(((uint64_t)beats[n].last << 40) | lr_pack_samples(beats[n].sample)));
    close_file(out);
}

static void write_case(const char *root, const struct case_data *data, const struct run *run)
{
    const struct lr_tile *tile = &data->tile;
    unsigned seed = data->seed;
    char folder[1024];
    FILE *out;

    snprintf(folder, sizeof folder, "%s/%s", root, data->spec->name);
    make_folder(root);
    make_folder(folder);

    /* configuration */
    uint32_t cfg[9] = {
        (uint32_t)tile->width, (uint32_t)tile->height, (uint32_t)tile->qset,
        (uint32_t)lr_superblock_count(tile), (uint32_t)run->cdef_count, (uint32_t)run->bnd_count,
        (uint32_t)(3 * lr_superblock_count(tile)), (uint32_t)data->load_count, (uint32_t)run->wb_count,
    };
    out = open_file(folder, "cfg.hex", seed);
    for (int n = 0; n < 9; n++)
        fprintf(out, "%08x\n", cfg[n]);
    close_file(out);

    /* input streams */
    write_beats(folder, "cdef.hex", seed, run->cdef, run->cdef_count);
    write_beats(folder, "bnd.hex", seed, run->bnd, run->bnd_count);

    out = open_file(folder, "prm.hex", seed);
    for (int n = 0; n < 3 * lr_superblock_count(tile); n++) {
        uint32_t word[4];
        lr_pack_param(&tile->units[n], word);
        fprintf(out, "%08x%08x%08x%08x\n", word[3], word[2], word[1], word[0]);
    }
    close_file(out);

    /* bank loads */
    out = open_file(folder, "bank.hex", seed);
    for (int n = 0; n < data->load_count; n++) {
        uint32_t word[5] = {0};
        lr_pack_coeff(data->loads[n].coeff, word);
        put_bits(word, 117, 8, (uint32_t)data->loads[n].entry);
        put_bits(word, 125, 4, (uint32_t)data->loads[n].mask);
        fprintf(out, "%01x%08x%08x%08x%08x\n", word[4] & 0xF, word[3], word[2], word[1], word[0]);
    }
    close_file(out);

    /* expected writeback */
    out = open_file(folder, "wb.hex", seed);
    for (size_t n = 0; n < run->wb_count; n++) {
        const struct lr_transfer *t = &run->wb[n];
        uint64_t sideband = ((uint64_t)t->mode << 38) | ((uint64_t)(t->cdef_index & 0xFFFFFF) << 8)
                            | ((uint64_t)t->plane << 6) | ((uint64_t)t->eol << 5) | ((uint64_t)t->last << 4)
                            | (uint64_t)t->mask;
        fprintf(out, "%010llx%010llx\n", (unsigned long long)sideband,
                (unsigned long long)lr_pack_samples(t->sample));
    }
    close_file(out);
}

/* MAIN */
static void usage(void)
{
    fprintf(stderr, "usage: lr_cases [-seed N] [-case NAME] [-drop N] [-check] FOLDER\n"
                    "  -drop N  remove writeback transfer N of every case (must make the check fail)\n"
                    "  -check   run the model and the checks without writing files\n");
    exit(2);
}

int main(int argc, char **argv)
{
    unsigned seed = DEFAULT_SEED;
    const char *only = NULL;
    const char *root = NULL;
    long drop = -1;
    int write_files = 1;
    int failed = 0;

    for (int a = 1; a < argc; a++) {
        if (!strcmp(argv[a], "-seed") && a + 1 < argc)
            seed = (unsigned)strtoul(argv[++a], NULL, 0);
        else if (!strcmp(argv[a], "-case") && a + 1 < argc)
            only = argv[++a];
        else if (!strcmp(argv[a], "-drop") && a + 1 < argc)
            drop = strtol(argv[++a], NULL, 0);
        else if (!strcmp(argv[a], "-check"))
            write_files = 0;
        else if (argv[a][0] != '-' && !root)
            root = argv[a];
        else
            usage();
    }
    if (!root && write_files)
        usage();

    for (int c = 0; c < CASE_COUNT; c++) {
        const struct case_spec *spec = &cases[c];
        if (only && strcmp(only, spec->name))
            continue;

        struct case_data *data = allocate(1, sizeof *data);
        data->spec = spec;
        data->seed = seed;
        data->picture_rng = make_rng(seed, spec->content, 1);
        data->param_rng = make_rng(seed, spec->content, 2);
        data->bank_rng = make_rng(seed, c, 3);
        allocate_tile(data);
        spec->build(data);
        apply_loads(data);

        struct run run;
        struct summary summary = {0};
        run_model(data, &run, drop);
        check_streams(data, &run, &summary);
        check_outputs(data, &run, &summary);
        if (!strcmp(spec->name, "workload") && classes_used(summary.histogram[0]) < 30)
            fail(&summary, spec->name, "fewer than 30 luma classes", classes_used(summary.histogram[0]));
        print_summary(data, &run, &summary);

        if (summary.errors) {
            fprintf(stderr, "lr_cases: %s: %d check failures, files not written\n", spec->name, summary.errors);
            failed = 1;
        } else if (write_files) {
            write_case(root, data, &run);
        }

        free_run(&run);
        free_case(data);
        free(data);
    }
    return failed;
}
