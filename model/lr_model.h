/* Bit-exact reference model of the Reedmace-LR loop-restoration filter. */
#ifndef LR_MODEL_H
#define LR_MODEL_H

#include <stddef.h>
#include <stdint.h>

/* CONSTANTS */
#define LR_LANES 4
#define LR_TAPS 13
#define LR_ENTRIES 256
#define LR_NO_INDEX 0xFFFFFFu

enum lr_plane { LR_Y, LR_CB, LR_CR };
enum lr_mode { LR_OFF, LR_CLASSIFIED, LR_NONSEPARABLE, LR_RESERVED };
enum lr_source { LR_FROM_CDEF, LR_FROM_PRE };

/* UNIT PARAMETERS */
struct lr_unit {
    int mode;           /* field as sent, 3 filters as off */
    int plane;          /* field as sent */
    int coeff[LR_TAPS]; /* 9-bit signed */
    int reserved;       /* bits 127:121 */
};

/* TILE */
typedef void (*lr_observer)(void *context, int plane, int source, int row, int column);

struct lr_tile {
    int width;               /* W, luma samples */
    int height;              /* H, luma rows */
    int qset;
    uint16_t *cdef[3];       /* row-major, plane width by plane height */
    uint16_t *pre[3];
    struct lr_unit *units;   /* Y, Cb, Cr for every superblock, raster order */
    int16_t bank[LR_LANES][LR_ENTRIES][LR_TAPS];
    lr_observer observe;     /* called for every sample fetch, may be NULL */
    void *context;
};

/* STREAM TRANSFERS */
struct lr_beat {
    uint16_t sample[LR_LANES];
    int last;
    int plane;
    int row;                 /* plane row */
    int column;              /* plane column of sample 0 */
    int superblock;
};

struct lr_transfer {
    uint16_t sample[LR_LANES];
    int mask;
    int plane;
    int eol;
    int last;
    int mode;                /* after mapping reserved to off */
    uint32_t cdef_index;     /* LR_NO_INDEX when not completed by a CDEF transfer */
    int row;                 /* plane row */
    int column;              /* plane column of sample 0, may be negative */
    int superblock;
    int apron;
};

struct lr_sample_info {
    int class_index;         /* 0 to 63 */
    int entry;               /* bank entry read in classified mode, else -1 */
    int clipped;
};

/* GEOMETRY */
int lr_plane_width(const struct lr_tile *tile, int plane);
int lr_plane_height(const struct lr_tile *tile, int plane);
int lr_superblock_columns(const struct lr_tile *tile);
int lr_superblock_rows(const struct lr_tile *tile);
int lr_superblock_count(const struct lr_tile *tile);
int lr_stripe(int plane, int row);

/* ARITHMETIC */
int lr_fetch(const struct lr_tile *tile, int plane, int stripe, int row, int column);
int lr_classify(const struct lr_tile *tile, int plane, int stripe, int row, int column);
int lr_effective_mode(int mode);
int lr_sample(const struct lr_tile *tile, int plane, int row, int column, int lane,
              const struct lr_unit *unit, struct lr_sample_info *info);

/* STREAMS, out may be NULL to count */
size_t lr_cdef_stream(const struct lr_tile *tile, struct lr_beat *out);
size_t lr_bnd_stream(const struct lr_tile *tile, struct lr_beat *out);
size_t lr_filter_tile(const struct lr_tile *tile, struct lr_transfer *out);

/* PACKING, 32-bit words least significant first */
void lr_pack_coeff(const int coeff[LR_TAPS], uint32_t word[4]);
void lr_pack_param(const struct lr_unit *unit, uint32_t word[4]);
uint64_t lr_pack_samples(const uint16_t sample[LR_LANES]);

#endif
