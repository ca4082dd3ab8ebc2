// Small test harness shared by the model tests
#pragma once

#include <cstdio>
#include <cstdlib>
#include <cstring>

namespace check {

inline int failures = 0;

// Every test takes --inject, which corrupts one input or expectation so the
// test can be seen to fail.
inline bool inject = false;

inline void parse(int argc, char** argv)
{
    for (int i = 1; i < argc; i++) {
        if (std::strcmp(argv[i], "--inject") == 0)
            inject = true;
    }
}

inline int finish(const char* name)
{
    if (failures) {
        std::printf("%s: %d failures\n", name, failures);
        return 1;
    }
    std::printf("%s: pass\n", name);
    return 0;
}

}

#define CHECK(cond, ...)                                              \
    do {                                                              \
        if (!(cond)) {                                                \
            std::printf("%s:%d: check failed: %s: ", __FILE__, __LINE__, #cond); \
            std::printf(__VA_ARGS__);                                 \
            std::printf("\n");                                        \
            check::failures++;                                        \
        }                                                             \
    } while (0)
