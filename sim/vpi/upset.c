/* ==========================================================================
 * upset.c  Single-event upset injection through VPI
 * ========================================================================== */

#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <vpi_user.h>

#ifdef UPSET_DPI
#include <svdpi.h>
#endif

#define NAME_LENGTH 512
#define MASK_GROUPS 16

/* ==========================================================================
 * Flip-flop list
 * ========================================================================== */

/* A scope is counted bit by bit over the regs and arrays that the list names
 * as flip-flops of their module, because a reg written in a combinational
 * block is no storage and a deposit there is overwritten or, worse, held
 * until the block next runs. Without a list every reg and array counts. */
struct flop_name {
    char module[128];
    char kind[4];
    char name[128];
};

static struct flop_name *flop_names;
static int flop_count;
static int flop_list_loaded;

static int load_flops(const char *path)
{
    FILE *file = fopen(path, "r");
    char line[512];

    if (!file) {
        vpi_printf((PLI_BYTE8 *)"upset: cannot read flip-flop list %s\n", path);
        return -1;
    }
    free(flop_names);
    flop_names = NULL;
    flop_count = 0;
    while (fgets(line, sizeof line, file)) {
        struct flop_name entry;
        if (line[0] == '#' || sscanf(line, "%127s %3s %127s", entry.module, entry.kind, entry.name) != 3)
            continue;
        flop_names = (struct flop_name *)realloc(flop_names, (flop_count + 1) * sizeof *flop_names);
        flop_names[flop_count++] = entry;
    }
    fclose(file);
    flop_list_loaded = 1;
    return flop_count;
}

static int is_flop(const char *module, const char *kind, const char *name)
{
    int index;

    if (!flop_list_loaded)
        return 1;
    for (index = 0; index < flop_count; index++)
        if (!strcmp(flop_names[index].module, module) && !strcmp(flop_names[index].kind, kind) &&
            !strcmp(flop_names[index].name, name))
            return 1;
    return 0;
}

/* ==========================================================================
 * Target table of one scope
 * ========================================================================== */

struct target {
    vpiHandle handle;       /* reg, or the array for a memory */
    char name[NAME_LENGTH];
    int width;
    int words;              /* 0 for a plain reg */
    int first_word;
    long first_bit;         /* index of bit 0 within the scope */
};

struct scope_table {
    char scope[NAME_LENGTH];
    struct target *targets;
    int count;
    long bits;
};

static struct scope_table *tables;
static int table_count;
static FILE *log_file;

static void add_target(struct scope_table *table, vpiHandle handle, int width, int words, int first_word)
{
    struct target *target;

    table->targets = (struct target *)realloc(table->targets, (table->count + 1) * sizeof *table->targets);
    target = &table->targets[table->count++];
    target->handle = handle;
    strncpy(target->name, vpi_get_str(vpiFullName, handle), NAME_LENGTH - 1);
    target->name[NAME_LENGTH - 1] = 0;
    target->width = width;
    target->words = words;
    target->first_word = first_word;
    target->first_bit = table->bits;
    table->bits += (long)width * (words ? words : 1);
}

static int array_range(vpiHandle array, int *first_word)
{
    s_vpi_value value;
    vpiHandle left = vpi_handle(vpiLeftRange, array);
    vpiHandle right = vpi_handle(vpiRightRange, array);
    int low, high;

    if (!left || !right) {
        *first_word = 0;
        return vpi_get(vpiSize, array);
    }
    value.format = vpiIntVal;
    vpi_get_value(left, &value);
    low = value.value.integer;
    vpi_get_value(right, &value);
    high = value.value.integer;
    if (low > high) {
        int swap = low;
        low = high;
        high = swap;
    }
    *first_word = low;
    return high - low + 1;
}

static int collect_arrays(struct scope_table *table, vpiHandle scope, const char *module, int type)
{
    vpiHandle iterator = vpi_iterate(type, scope);
    vpiHandle array;
    int added = 0;

    if (!iterator)
        return 0;
    while ((array = vpi_scan(iterator))) {
        vpiHandle word;
        int first_word, words = array_range(array, &first_word);
        if (words <= 0 || !is_flop(module, "mem", vpi_get_str(vpiName, array)))
            continue;
        word = vpi_handle_by_index(array, first_word);
        if (!word)
            continue;
        add_target(table, array, vpi_get(vpiSize, word), words, first_word);
        added++;
    }
    return added;
}

/* Verilator does not iterate arrays in a scope, so the listed memories of
 * the module are looked up by name instead. */
static void collect_listed_arrays(struct scope_table *table, vpiHandle scope, const char *module)
{
    char name[NAME_LENGTH + 130];
    int index;

    if (!flop_list_loaded)
        return;
    for (index = 0; index < flop_count; index++) {
        vpiHandle array, word;
        int first_word, words;
        if (strcmp(flop_names[index].module, module) || strcmp(flop_names[index].kind, "mem"))
            continue;
        snprintf(name, sizeof name, "%s.%s", vpi_get_str(vpiFullName, scope), flop_names[index].name);
        array = vpi_handle_by_name(name, NULL);
        if (!array)
            continue;
        words = array_range(array, &first_word);
        word = vpi_handle_by_index(array, first_word);
        if (words > 0 && word)
            add_target(table, array, vpi_get(vpiSize, word), words, first_word);
    }
}

/* vpi_get_str may return a shared buffer, so the module name is copied. */
static void collect(struct scope_table *table, vpiHandle scope, const char *parent)
{
    vpiHandle iterator, item;
    char module[128];

    strncpy(module, parent, sizeof module - 1);
    module[sizeof module - 1] = 0;
    if (vpi_get(vpiType, scope) == vpiModule) {
        strncpy(module, vpi_get_str(vpiDefName, scope), sizeof module - 1);
        module[sizeof module - 1] = 0;
    }

    /* regs */
    iterator = vpi_iterate(vpiReg, scope);
    if (iterator)
        while ((item = vpi_scan(iterator))) {
            int kind = vpi_get(vpiType, item);
            if (kind == vpiRegArray || kind == vpiMemory)
                continue;
            if (is_flop(module, "reg", vpi_get_str(vpiName, item)))
                add_target(table, item, vpi_get(vpiSize, item), 0, 0);
        }

    /* memories */
    if (!collect_arrays(table, scope, module, vpiRegArray) && !collect_arrays(table, scope, module, vpiMemory))
        collect_listed_arrays(table, scope, module);

    /* child scopes, without tasks and functions */
    iterator = vpi_iterate(vpiInternalScope, scope);
    if (!iterator)
        iterator = vpi_iterate(vpiModule, scope);
    if (iterator)
        while ((item = vpi_scan(iterator))) {
            int child = vpi_get(vpiType, item);
            if (child == vpiTask || child == vpiFunction)
                continue;
            collect(table, item, module);
        }
}

static struct scope_table *find_table(const char *scope)
{
    struct scope_table *table;
    vpiHandle handle;
    int index;

    for (index = 0; index < table_count; index++)
        if (!strcmp(tables[index].scope, scope))
            return &tables[index];

    handle = vpi_handle_by_name((char *)scope, NULL);
    if (!handle) {
        vpi_printf((PLI_BYTE8 *)"upset: no scope %s\n", scope);
        return NULL;
    }
    tables = (struct scope_table *)realloc(tables, (table_count + 1) * sizeof *tables);
    table = &tables[table_count++];
    memset(table, 0, sizeof *table);
    strncpy(table->scope, scope, NAME_LENGTH - 1);
    collect(table, handle, "");

    if (log_file) {
        fprintf(log_file, "# scope %s holds %ld bits\n", scope, table->bits);
        for (index = 0; index < table->count; index++)
            fprintf(log_file, "#   %s %d x %d\n", table->targets[index].name, table->targets[index].width,
                    table->targets[index].words ? table->targets[index].words : 1);
        fflush(log_file);
    }
    return table;
}

/* ==========================================================================
 * Flips
 * ========================================================================== */

static double sim_time(void)
{
    s_vpi_time now;
    now.type = vpiSimTime;
    vpi_get_time(NULL, &now);
    return ((double)now.high * 4294967296.0 + (double)now.low);
}

/* Flip the bits of mask (given as 32-bit groups) in one reg or array word.
 * vpiNoDelay deposits the value, which a flip-flop keeps until it is next
 * written. */
static int flip_handle(vpiHandle handle, const unsigned *mask, int groups, const char *label)
{
    s_vpi_value value;
    int width = vpi_get(vpiSize, handle);
    int group, bit;

    value.format = vpiVectorVal;
    vpi_get_value(handle, &value);
    if (!value.value.vector)
        return -1;
    for (group = 0; group < groups && 32 * group < width; group++)
        value.value.vector[group].aval ^= mask[group];
    vpi_put_value(handle, &value, NULL, vpiNoDelay);

    if (log_file)
        for (group = 0; group < groups; group++)
            for (bit = 0; bit < 32; bit++)
                if ((mask[group] >> bit) & 1u)
                    fprintf(log_file, "%.0f %s bit %d\n", sim_time(), label, 32 * group + bit);
    if (log_file)
        fflush(log_file);
    return 0;
}

static int flip_index(const char *scope, long index)
{
    struct scope_table *table = find_table(scope);
    struct target *target;
    unsigned mask[MASK_GROUPS];
    char label[NAME_LENGTH + 32];
    vpiHandle handle;
    long offset;
    int low, high, middle, bit;

    if (!table || index < 0 || index >= table->bits) {
        vpi_printf((PLI_BYTE8 *)"upset: index %ld outside %s\n", index, scope);
        return -1;
    }

    low = 0;
    high = table->count - 1;
    while (low < high) {
        middle = (low + high + 1) / 2;
        if (table->targets[middle].first_bit <= index)
            low = middle;
        else
            high = middle - 1;
    }
    target = &table->targets[low];
    offset = index - target->first_bit;
    bit = (int)(offset % target->width);
    if (bit >= 32 * MASK_GROUPS)
        return -1;
    memset(mask, 0, sizeof mask);
    mask[bit / 32] = 1u << (bit % 32);

    if (target->words) {
        int word = target->first_word + (int)(offset / target->width);
        handle = vpi_handle_by_index(target->handle, word);
        snprintf(label, sizeof label, "%s[%d]", target->name, word);
    } else {
        handle = target->handle;
        snprintf(label, sizeof label, "%s", target->name);
    }
    if (!handle)
        return -1;
    return flip_handle(handle, mask, MASK_GROUPS, label);
}

static int flip_word(const char *memory, int address, const unsigned *mask, int groups)
{
    vpiHandle array = vpi_handle_by_name((char *)memory, NULL);
    vpiHandle word;
    char label[NAME_LENGTH + 32];

    if (!array) {
        vpi_printf((PLI_BYTE8 *)"upset: no memory %s\n", memory);
        return -1;
    }
    word = vpi_handle_by_index(array, address);
    if (!word) {
        vpi_printf((PLI_BYTE8 *)"upset: no word %d in %s\n", address, memory);
        return -1;
    }
    snprintf(label, sizeof label, "%s[%d]", vpi_get_str(vpiFullName, array), address);
    return flip_handle(word, mask, groups, label);
}

static int open_log(const char *path)
{
    if (log_file)
        fclose(log_file);
    log_file = fopen(path, "w");
    if (!log_file) {
        vpi_printf((PLI_BYTE8 *)"upset: cannot write %s\n", path);
        return -1;
    }
    fprintf(log_file, "# time name bit\n");
    fflush(log_file);
    return 0;
}

static long count_bits(const char *scope)
{
    struct scope_table *table = find_table(scope);
    return table ? table->bits : -1;
}

#ifdef UPSET_DPI

/* ==========================================================================
 * DPI entry points (Verilator)
 * ========================================================================== */

#ifdef __cplusplus
extern "C" {
#endif

int upset_log(const char *path) { return open_log(path); }
int upset_flops(const char *path) { return load_flops(path); }
int upset_list(const char *scope) { return (int)count_bits(scope); }
int upset_flip(const char *scope, int index) { return flip_index(scope, index); }

int upset_flip_word(const char *memory, int address, const svBitVecVal *mask)
{
    unsigned groups[4];
    int group;

    for (group = 0; group < 4; group++)
        groups[group] = mask[group];
    return flip_word(memory, address, groups, 4);
}

#ifdef __cplusplus
}
#endif

#else

/* ==========================================================================
 * System tasks (Icarus)
 * ========================================================================== */

static vpiHandle argument(vpiHandle call, int position)
{
    vpiHandle iterator = vpi_iterate(vpiArgument, call);
    vpiHandle item = NULL;
    int index;

    for (index = 0; iterator && index <= position; index++) {
        item = vpi_scan(iterator);
        if (!item)
            return NULL;
    }
    if (item && iterator)
        vpi_free_object(iterator);
    return item;
}

/* A scope or memory may be given as a string, in a literal or a reg, or as a
 * hierarchical reference. */
static const char *argument_name(vpiHandle call, int position, char *buffer)
{
    vpiHandle item = argument(call, position);
    s_vpi_value value;
    int type;

    if (!item)
        return NULL;
    type = vpi_get(vpiType, item);
    if (type == vpiConstant || type == vpiParameter || type == vpiReg || type == vpiNet) {
        value.format = vpiStringVal;
        vpi_get_value(item, &value);
        strncpy(buffer, value.value.str, NAME_LENGTH - 1);
    } else {
        strncpy(buffer, vpi_get_str(vpiFullName, item), NAME_LENGTH - 1);
    }
    buffer[NAME_LENGTH - 1] = 0;
    return buffer;
}

static long argument_integer(vpiHandle call, int position)
{
    vpiHandle item = argument(call, position);
    s_vpi_value value;

    if (!item)
        return -1;
    value.format = vpiIntVal;
    vpi_get_value(item, &value);
    return value.value.integer;
}

static void give_result(vpiHandle call, long result)
{
    s_vpi_value value;

    value.format = vpiIntVal;
    value.value.integer = (int)result;
    vpi_put_value(call, &value, NULL, vpiNoDelay);
}

static PLI_INT32 size_integer(PLI_BYTE8 *data)
{
    (void)data;
    return 32;
}

static PLI_INT32 call_log(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    char buffer[NAME_LENGTH];
    const char *path = argument_name(call, 0, buffer);

    (void)data;
    give_result(call, path ? open_log(path) : -1);
    return 0;
}

static PLI_INT32 call_flops(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    char buffer[NAME_LENGTH];
    const char *path = argument_name(call, 0, buffer);

    (void)data;
    give_result(call, path ? load_flops(path) : -1);
    return 0;
}

static PLI_INT32 call_list(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    char buffer[NAME_LENGTH];
    const char *scope = argument_name(call, 0, buffer);

    (void)data;
    give_result(call, scope ? count_bits(scope) : -1);
    return 0;
}

static PLI_INT32 call_flip(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    char buffer[NAME_LENGTH];
    const char *scope = argument_name(call, 0, buffer);

    (void)data;
    give_result(call, scope ? flip_index(scope, argument_integer(call, 1)) : -1);
    return 0;
}

static PLI_INT32 call_flip_word(PLI_BYTE8 *data)
{
    vpiHandle call = vpi_handle(vpiSysTfCall, NULL);
    char buffer[NAME_LENGTH];
    const char *memory = argument_name(call, 0, buffer);
    vpiHandle mask_argument = argument(call, 2);
    unsigned mask[MASK_GROUPS];
    s_vpi_value value;
    int group, groups;

    (void)data;
    if (!memory || !mask_argument) {
        give_result(call, -1);
        return 0;
    }
    value.format = vpiVectorVal;
    vpi_get_value(mask_argument, &value);
    groups = (vpi_get(vpiSize, mask_argument) + 31) / 32;
    if (groups > MASK_GROUPS)
        groups = MASK_GROUPS;
    for (group = 0; group < groups; group++)
        mask[group] = value.value.vector[group].aval;
    give_result(call, flip_word(memory, (int)argument_integer(call, 1), mask, groups));
    return 0;
}

static void register_function(const char *name, PLI_INT32 (*routine)(PLI_BYTE8 *))
{
    s_vpi_systf_data data;

    memset(&data, 0, sizeof data);
    data.type = vpiSysFunc;
    data.sysfunctype = vpiSizedFunc;
    data.tfname = (PLI_BYTE8 *)name;
    data.calltf = routine;
    data.sizetf = size_integer;
    vpi_register_systf(&data);
}

static void register_tasks(void)
{
    register_function("$upset_log", call_log);
    register_function("$upset_flops", call_flops);
    register_function("$upset_list", call_list);
    register_function("$upset_flip", call_flip);
    register_function("$upset_flip_word", call_flip_word);
}

void (*vlog_startup_routines[])(void) = {register_tasks, 0};

#endif
