#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "ktp_fp.h"
#include "ucode_rom.h"

#define TRACKS 128
#define ENGINES 4
#define LOCAL_TRACKS 32
#define BANK_WORDS 512
#define SCRATCH_THREADS 8      /* scratch placement does not show at the ports */
#define MAX_TRACE 2048
#define MIN_THREADS 8
#define MAX_THREADS 12

#define KIND_HEADER 1
#define KIND_MEASUREMENT 2
#define KIND_TRAILER 3

#define FP_ONE 0x3F800000u

#define STATUS_NONE 1
#define STATUS_PRESENT 2

/* ESTIMATE LATENCIES, IN CYCLES */
#define TURN 8                 /* issue to next issue of one thread */
#define STARTUP_CYCLES 80      /* 10 start-up words on one thread */
#define FETCH_TO_DIST 3        /* request register, crossing, arbiter */
#define FETCH_SERVICE 2        /* two buffer words in consecutive cycles */
#define FETCH_RETURN 5         /* response register, crossing, working register */
#define PARAM_TO_TABLE 3
#define PARAM_SERVICE 1
#define PARAM_RETURN 5
#define DIV_TO_UNIT 1
#define DIV_SERVICE 9          /* unpack, seven recurrence cycles, round and pack */
#define DIV_RETURN 3           /* result register, crossing, working register */
#define HEADER_TO_ENGINE 3
#define REPORT_TO_PORT 5

struct measurement {
    int present;
    uint32_t x;
    uint32_t y;
    int drop;
    int init;
    int track_class;
};

struct frame {
    uint16_t tag;
    uint32_t dt;
    struct measurement meas[TRACKS];
};

struct engine {
    uint32_t bank[2][BANK_WORDS];
    uint8_t track_class[LOCAL_TRACKS];
    uint8_t active[LOCAL_TRACKS];
    uint32_t fc[16];
};

struct thread {
    uint32_t w[4];
    int status;
    int drop;
    int init;
    int meas_class;
    int outcome;
};

struct trace {
    int length;
    uint8_t kind[MAX_TRACE];
    uint8_t aux[MAX_TRACE];
};

struct report {
    uint32_t word[8];
};

struct outputs {
    struct report *reports;
    size_t report_count;
    size_t report_capacity;
    uint64_t *innovations;
    size_t innovation_count;
    size_t innovation_capacity;
};

static uint32_t noise[256];
static struct engine engines[ENGINES];
static struct trace traces[ENGINES][LOCAL_TRACKS];

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "ktp_model: %s%s%s\n", message, detail ? ": " : "", detail ? detail : "");
    exit(1);
}

static void *grow(void *buffer, size_t *capacity, size_t count, size_t size)
{
    if (count < *capacity)
        return buffer;
    *capacity = *capacity ? *capacity * 2 : 256;
    buffer = realloc(buffer, *capacity * size);
    if (!buffer)
        fail("out of memory", NULL);
    return buffer;
}

/* HEX FILES */

static int parse_hex(const char *text, int digits, uint32_t *words)
{
    int count = 0;
    int index;

    memset(words, 0, sizeof(uint32_t) * (size_t)((digits + 7) / 8));
    for (index = 0; text[index] && count < digits + 1; index++) {
        char c = text[index];
        int value;
        int position;

        if (c == '_' || c == '\r' || c == '\n' || c == ' ')
            continue;
        if (c >= '0' && c <= '9')
            value = c - '0';
        else if (c >= 'a' && c <= 'f')
            value = c - 'a' + 10;
        else if (c >= 'A' && c <= 'F')
            value = c - 'A' + 10;
        else
            return -1;
        position = digits - 1 - count;
        if (position >= 0)
            words[position / 8] |= (uint32_t)value << (4 * (position % 8));
        count++;
    }
    return count == digits ? 0 : -1;
}

static uint32_t field(const uint32_t *word, int high, int low)
{
    uint32_t value = 0;
    int bit;

    for (bit = high; bit >= low; bit--)
        value = (value << 1) | ((word[bit / 32] >> (bit % 32)) & 1u);
    return value;
}

/* FLOATING-POINT COMPARES */

static float as_float(uint32_t bits)
{
    float value;

    if ((bits & 0x7F800000u) == 0)
        bits &= 0x80000000u;
    memcpy(&value, &bits, sizeof value);
    return value;
}

/* ENGINE PROGRAM */

static unsigned bank_address(unsigned address_field, int local, int thread)
{
    if (address_field & 0x10)
        return KTP_SCRATCH_BASE + KTP_SCRATCH_STRIDE * (unsigned)thread + (address_field & 0xF);
    return KTP_TRACK_STRIDE * (unsigned)local + (address_field & 0xF);
}

struct context {
    struct engine *engine;
    struct thread *thread;
    int engine_index;
    int local;
    int thread_index;
    const struct frame *frame;
};

static uint32_t source(const struct context *ctx, uint64_t word, unsigned code)
{
    switch (code) {
    case KTP_SRC_ZERO:
        return 0;
    case KTP_SRC_ONE:
        return FP_ONE;
    case KTP_SRC_B0:
        return ctx->engine->bank[0][bank_address(KTP_FIELD_RD0(word), ctx->local, ctx->thread_index)];
    case KTP_SRC_B1:
        return ctx->engine->bank[1][bank_address(KTP_FIELD_RD1(word), ctx->local, ctx->thread_index)];
    case KTP_SRC_W0:
    case KTP_SRC_W1:
    case KTP_SRC_W2:
    case KTP_SRC_W3:
        return ctx->thread->w[code - KTP_SRC_W0];
    case KTP_SRC_FC:
        return ctx->engine->fc[KTP_FIELD_FC(word)];
    case KTP_SRC_META:
        return ((uint32_t)ctx->frame->tag << 16) | ((uint32_t)ctx->engine->track_class[ctx->local] << 12)
               | ((uint32_t)ctx->thread->outcome << 8) | (uint32_t)(ctx->engine_index * LOCAL_TRACKS + ctx->local);
    default:
        fail("reserved operand source in the ROM", NULL);
    }
    return 0;
}

static void destination(const struct context *ctx, uint64_t word, uint32_t value)
{
    unsigned kind = KTP_FIELD_DST(word);
    unsigned address = KTP_FIELD_DST_ADDR(word);

    switch (kind) {
    case KTP_DST_NONE:
        break;
    case KTP_DST_W:
        ctx->thread->w[address & 3] = value;
        break;
    case KTP_DST_B0:
    case KTP_DST_B1:
        ctx->engine->bank[kind - KTP_DST_B0][bank_address(address, ctx->local, ctx->thread_index)] = value;
        break;
    case KTP_DST_FC:
        ctx->engine->fc[address & 0xF] = value;
        break;
    default:
        fail("reserved destination in the ROM", NULL);
    }
}

static int condition(const struct context *ctx, uint64_t word)
{
    unsigned cond = KTP_FIELD_COND(word);
    const struct thread *thread = ctx->thread;
    int present = thread->status == STATUS_PRESENT;
    int result;

    switch (cond & 0xF) {
    case KTP_PRED_TRUE:
        result = 1;
        break;
    case KTP_PRED_WAIT:
        result = thread->status == 0;
        break;
    case KTP_PRED_NONE:
        result = thread->status == STATUS_NONE;
        break;
    case KTP_PRED_PLAIN:
        result = present && !thread->drop && !thread->init;
        break;
    case KTP_PRED_INIT:
        result = present && thread->init && !thread->drop;
        break;
    case KTP_PRED_DROP:
        result = present && thread->drop;
        break;
    case KTP_PRED_ACTIVE:
        result = ctx->engine->active[ctx->local];
        break;
    case KTP_PRED_POS:
        result = as_float(source(ctx, word, KTP_FIELD_SRC_A(word))) > 0.0f;
        break;
    case KTP_PRED_LE:
        result = as_float(source(ctx, word, KTP_FIELD_SRC_A(word)))
                 <= as_float(source(ctx, word, KTP_FIELD_SRC_B(word)));
        break;
    default:
        fail("reserved branch predicate in the ROM", NULL);
        result = 0;
    }
    return (cond & KTP_COND_INVERT) ? !result : result;
}

static void side_effects(const struct context *ctx, uint64_t word)
{
    unsigned outcome = KTP_FIELD_OUTCOME(word);
    unsigned meta = KTP_FIELD_META(word);

    if (outcome & 8)
        ctx->thread->outcome = (int)(outcome & 7);
    if (meta == KTP_META_ACTIVATE) {
        ctx->engine->active[ctx->local] = 1;
        ctx->engine->track_class[ctx->local] = (uint8_t)ctx->thread->meas_class;
    } else if (meta == KTP_META_DEACTIVATE) {
        ctx->engine->active[ctx->local] = 0;
    }
}

/* Runs one job of a thread from its entry to END and records the operations it issued. */
static void run(const struct context *ctx, unsigned entry, struct outputs *out, struct trace *trace)
{
    unsigned pc = entry;
    struct report report;
    int beats = 0;

    if (trace)
        trace->length = 0;
    for (;;) {
        uint64_t word = ktp_ucode_rom[pc];
        unsigned op = KTP_FIELD_OP(word);
        unsigned next = pc + 1;

        if (trace) {
            if (trace->length >= MAX_TRACE)
                fail("a track runs too long", NULL);
            trace->kind[trace->length] = (uint8_t)op;
            trace->aux[trace->length] = (uint8_t)KTP_FIELD_AUX(word);
            trace->length++;
        }
        if (op != KTP_OP_BRANCH)
            side_effects(ctx, word);

        switch (op) {
        case KTP_OP_FMA:
            destination(ctx, word, ktp_fp_fma(source(ctx, word, KTP_FIELD_SRC_A(word)),
                                              source(ctx, word, KTP_FIELD_SRC_B(word)),
                                              source(ctx, word, KTP_FIELD_SRC_C(word)),
                                              (int)KTP_FIELD_NEG_P(word), (int)KTP_FIELD_NEG_C(word)));
            break;
        case KTP_OP_MFETCH: {
            const struct measurement *m = &ctx->frame->meas[ctx->engine_index * LOCAL_TRACKS + ctx->local];

            /* The model sees whole frames, so "not yet" never occurs here. */
            if (m->present) {
                ctx->thread->status = STATUS_PRESENT;
                ctx->thread->w[0] = m->x;
                ctx->thread->w[1] = m->y;
                ctx->thread->drop = m->drop;
                ctx->thread->init = m->init;
                ctx->thread->meas_class = m->track_class;
            } else {
                ctx->thread->status = STATUS_NONE;
            }
            break;
        }
        case KTP_OP_PREAD:
            destination(ctx, word, noise[ctx->engine->track_class[ctx->local] * 16 + KTP_FIELD_AUX(word)]);
            break;
        case KTP_OP_DIV:
            destination(ctx, word, ktp_fp_div(source(ctx, word, KTP_FIELD_SRC_A(word)),
                                              source(ctx, word, KTP_FIELD_SRC_B(word))));
            break;
        case KTP_OP_SQRT:
            destination(ctx, word, ktp_fp_sqrt(source(ctx, word, KTP_FIELD_SRC_A(word))));
            break;
        case KTP_OP_BRANCH:
            if (condition(ctx, word)) {
                next = KTP_FIELD_TARGET(word);
                side_effects(ctx, word);
            }
            break;
        case KTP_OP_REPORT: {
            unsigned beat = KTP_FIELD_AUX(word) & 3;

            if ((int)beat != beats)
                fail("report beats out of order in the ROM", NULL);
            report.word[2 * beat] = source(ctx, word, KTP_FIELD_SRC_A(word));
            report.word[2 * beat + 1] = source(ctx, word, KTP_FIELD_SRC_B(word));
            beats++;
            if (beat == 3) {
                out->reports = grow(out->reports, &out->report_capacity, out->report_count, sizeof report);
                out->reports[out->report_count++] = report;
                beats = 0;
            }
            break;
        }
        case KTP_OP_INNOV: {
            uint64_t innovation = (uint64_t)source(ctx, word, KTP_FIELD_SRC_A(word))
                                  | ((uint64_t)(ctx->engine_index * LOCAL_TRACKS + ctx->local) << 32)
                                  | ((uint64_t)(KTP_FIELD_AUX(word) & 1) << 39)
                                  | ((uint64_t)(ctx->frame->tag & 0xFF) << 40);

            out->innovations = grow(out->innovations, &out->innovation_capacity, out->innovation_count,
                                    sizeof innovation);
            out->innovations[out->innovation_count++] = innovation;
            break;
        }
        case KTP_OP_END:
            if (beats != 0)
                fail("a job ends inside a report", NULL);
            return;
        default:
            fail("reserved operation in the ROM", NULL);
        }
        if (next >= KTP_ROM_DEPTH)
            fail("program counter leaves the ROM", NULL);
        pc = next;
    }
}

/* CYCLE ESTIMATE */

struct sim_thread {
    int track;
    int position;
    long ready;
};

struct sim_engine {
    struct sim_thread threads[MAX_THREADS];
    int next_track;
    int rotate;
    int report_owner;
    long last_report;
    long last_end;
    int finished;
    long finish;
};

/* Estimates the cycles of one frame from the recorded operations. All four engines start together,
   which is the case in which their divider requests bunch. */
static long estimate_frame(int thread_count, long *slots_out)
{
    struct sim_engine sim[ENGINES];
    long divider_free = 0;
    long buffer_free = 0;
    long table_free = 0;
    long cycle;
    long slots = 0;
    long frame_end = 0;
    int e;
    int t;
    int active_engines = ENGINES;

    for (e = 0; e < ENGINES; e++) {
        sim[e].next_track = 0;
        sim[e].rotate = 0;
        sim[e].report_owner = -1;
        sim[e].last_report = 0;
        sim[e].last_end = 0;
        sim[e].finished = 0;
        sim[e].finish = 0;
        for (t = 0; t < thread_count; t++) {
            sim[e].threads[t].track = sim[e].next_track < LOCAL_TRACKS ? sim[e].next_track++ : -1;
            sim[e].threads[t].position = 0;
            sim[e].threads[t].ready = HEADER_TO_ENGINE + STARTUP_CYCLES;
        }
    }

    for (cycle = 0; active_engines > 0; cycle++) {
        int k;

        if (cycle > 10000000L)
            fail("cycle estimate does not finish", NULL);
        for (k = 0; k < ENGINES; k++) {
            struct sim_engine *s;
            int pick = -1;
            int n;

            e = (int)((cycle + k) % ENGINES);
            s = &sim[e];
            if (s->finished)
                continue;

            /* round robin over ready threads */
            for (n = 1; n <= thread_count; n++) {
                int candidate = (s->rotate + n) % thread_count;
                struct sim_thread *th = &s->threads[candidate];
                const struct trace *tr;

                if (th->track < 0 || th->ready > cycle)
                    continue;
                tr = &traces[e][th->track];
                if (tr->kind[th->position] == KTP_OP_REPORT && s->report_owner >= 0
                    && s->report_owner != candidate)
                    continue;
                pick = candidate;
                break;
            }

            if (pick >= 0) {
                struct sim_thread *th = &s->threads[pick];
                const struct trace *tr = &traces[e][th->track];
                int kind = tr->kind[th->position];
                long start;

                s->rotate = pick;
                slots++;
                th->ready = cycle + TURN;
                switch (kind) {
                case KTP_OP_MFETCH:
                    start = cycle + FETCH_TO_DIST > buffer_free ? cycle + FETCH_TO_DIST : buffer_free;
                    buffer_free = start + FETCH_SERVICE;
                    th->ready = start + FETCH_SERVICE + FETCH_RETURN + 1;
                    break;
                case KTP_OP_PREAD:
                    start = cycle + PARAM_TO_TABLE > table_free ? cycle + PARAM_TO_TABLE : table_free;
                    table_free = start + PARAM_SERVICE;
                    th->ready = start + PARAM_SERVICE + PARAM_RETURN + 1;
                    break;
                case KTP_OP_DIV:
                case KTP_OP_SQRT:
                    start = cycle + DIV_TO_UNIT > divider_free ? cycle + DIV_TO_UNIT : divider_free;
                    divider_free = start + DIV_SERVICE;
                    th->ready = start + DIV_SERVICE + DIV_RETURN + 1;
                    break;
                case KTP_OP_REPORT:
                    if ((tr->aux[th->position] & 3) == 0)
                        s->report_owner = pick;
                    if ((tr->aux[th->position] & 3) == 3) {
                        s->report_owner = -1;
                        s->last_report = cycle;
                    }
                    break;
                default:
                    break;
                }
                th->position++;
                if (kind == KTP_OP_END) {
                    s->last_end = cycle + TURN;
                    th->track = s->next_track < LOCAL_TRACKS ? s->next_track++ : -1;
                    th->position = 0;
                }
            }

            for (t = 0; t < thread_count && s->threads[t].track < 0; t++)
                ;
            if (t == thread_count) {
                s->finished = 1;
                s->finish = s->last_report + REPORT_TO_PORT;
                if (s->last_end > s->finish)
                    s->finish = s->last_end;
                if (s->finish > frame_end)
                    frame_end = s->finish;
                active_engines--;
            }
        }
    }
    *slots_out = slots;
    return frame_end;
}

/* FRAMES */

static void run_frame(const struct frame *frame, int frame_number, struct outputs *out, int estimate)
{
    struct thread thread;
    int e;
    int local;

    for (e = 0; e < ENGINES; e++) {
        struct context ctx;

        memset(&thread, 0, sizeof thread);
        ctx.engine = &engines[e];
        ctx.thread = &thread;
        ctx.engine_index = e;
        ctx.local = 0;
        ctx.thread_index = 0;
        ctx.frame = frame;
        memcpy(engines[e].fc, ktp_fc_fixed, sizeof engines[e].fc);
        engines[e].fc[0] = frame->dt;
        run(&ctx, KTP_STARTUP_ENTRY, out, NULL);

        for (local = 0; local < LOCAL_TRACKS; local++) {
            memset(&thread, 0, sizeof thread);
            ctx.local = local;
            ctx.thread_index = local % SCRATCH_THREADS;
            run(&ctx, KTP_TRACK_ENTRY, out, &traces[e][local]);
        }
    }

    if (estimate) {
        int threads;

        printf("frame %d (tag 0x%04x), estimated cycles:", frame_number, frame->tag);
        for (threads = MIN_THREADS; threads <= MAX_THREADS; threads++) {
            long slots;
            long cycles = estimate_frame(threads, &slots);

            printf(" %d threads %ld%s", threads, cycles, threads < MAX_THREADS ? "," : "");
        }
        printf("\n");
    }
}

static void count_error(unsigned *counter)
{
    if (*counter < 255)
        (*counter)++;
}

int main(int argc, char **argv)
{
    const char *paths[5];
    int path_count = 0;
    int estimate = 0;
    int index;
    FILE *file;
    char line[512];
    struct frame *frame = NULL;
    struct outputs out;
    unsigned err_trailer = 0;
    unsigned err_duplicate = 0;
    unsigned err_format = 0;
    unsigned stream_words = 0;
    unsigned frames_done = 0;
    size_t n;

    memset(&out, 0, sizeof out);
    for (index = 1; index < argc; index++) {
        if (strcmp(argv[index], "--cycles") == 0)
            estimate = 1;
        else if (path_count < 5)
            paths[path_count++] = argv[index];
        else
            path_count = 6;
    }
    if (path_count != 5) {
        fprintf(stderr, "usage: ktp_model [--cycles] STREAM NOISE REPORTS INNOVATIONS SUMMARY\n");
        return 2;
    }

    /* noise table */
    file = fopen(paths[1], "r");
    if (!file)
        fail("cannot read", paths[1]);
    for (index = 0; index < 256; index++) {
        if (!fgets(line, sizeof line, file) || parse_hex(line, 8, &noise[index]) != 0)
            fail("noise table needs 256 words of 8 hex digits", paths[1]);
    }
    fclose(file);

    memset(engines, 0, sizeof engines);
    if (estimate)
        printf("The cycle figures are an estimate from a model of the schedule, not a measurement.\n");

    /* associator stream under the frame rules */
    file = fopen(paths[0], "r");
    if (!file)
        fail("cannot read", paths[0]);
    while (fgets(line, sizeof line, file)) {
        uint32_t word[4];
        unsigned kind;

        if (line[0] == '\n' || line[0] == '\r' || line[0] == '\0')
            continue;
        if (parse_hex(line, 32, word) != 0)
            fail("stream word is not 32 hex digits", line);
        stream_words++;
        kind = field(word, 127, 126);

        if (kind == KIND_HEADER) {
            if (frame) {
                count_error(&err_trailer);
                run_frame(frame, (int)frames_done, &out, estimate);
                frames_done++;
                free(frame);
            }
            frame = calloc(1, sizeof *frame);
            if (!frame)
                fail("out of memory", NULL);
            frame->tag = (uint16_t)field(word, 111, 96);
            frame->dt = word[0];
        } else if (kind == KIND_MEASUREMENT) {
            unsigned id = field(word, 102, 96);

            if (!frame) {
                count_error(&err_format);
            } else if (frame->meas[id].present) {
                count_error(&err_duplicate);
            } else {
                struct measurement *m = &frame->meas[id];

                m->present = 1;
                m->x = word[0];
                m->y = word[1];
                m->drop = (int)field(word, 109, 109);
                m->init = (int)field(word, 108, 108);
                m->track_class = (int)field(word, 107, 104);
            }
        } else if (kind == KIND_TRAILER) {
            if (!frame) {
                count_error(&err_format);
            } else {
                run_frame(frame, (int)frames_done, &out, estimate);
                frames_done++;
                free(frame);
                frame = NULL;
            }
        } else {
            count_error(&err_format);
        }
    }
    fclose(file);
    /* Tracks still waiting for a measurement would hold such a frame open, so its reports are unknown. */
    if (frame)
        fail("the stream ends inside an open frame", paths[0]);

    /* expected outputs, already in frame order and track order */
    file = fopen(paths[2], "w");
    if (!file)
        fail("cannot write", paths[2]);
    for (n = 0; n < out.report_count; n++) {
        for (index = 7; index >= 0; index--)
            fprintf(file, "%08x", out.reports[n].word[index]);
        fprintf(file, "\n");
    }
    fclose(file);

    file = fopen(paths[3], "w");
    if (!file)
        fail("cannot write", paths[3]);
    for (n = 0; n < out.innovation_count; n++)
        fprintf(file, "%012llx\n", (unsigned long long)out.innovations[n]);
    fclose(file);

    file = fopen(paths[4], "w");
    if (!file)
        fail("cannot write", paths[4]);
    fprintf(file, "%08x\n%08x\n%08x\n%08x\n%08x\n", stream_words, (unsigned)out.report_count,
            (unsigned)out.innovation_count, err_trailer | (err_duplicate << 8) | (err_format << 16), frames_done);
    fclose(file);

    free(out.reports);
    free(out.innovations);
    return 0;
}
