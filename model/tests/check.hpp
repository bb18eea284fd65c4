// Minimal test runner with planted faults.
#pragma once

#include <cmath>
#include <cstdio>
#include <cstring>
#include <functional>
#include <string>
#include <vector>

namespace check {

struct Context {
    int failures = 0;
    bool plant = false;
    bool verbose = true;

    void expect(bool condition, const std::string& what)
    {
        if (!condition) {
            ++failures;
            if (verbose)
                std::printf("  failed: %s\n", what.c_str());
        }
    }

    void near(double value, double expected, double tolerance, const std::string& what)
    {
        bool ok = std::fabs(value - expected) <= tolerance;
        if (!ok && verbose)
            std::printf("  failed: %s = %.9g, expected %.9g +- %.3g\n", what.c_str(), value, expected, tolerance);
        if (!ok)
            ++failures;
    }
};

struct Case {
    const char* name;
    std::function<void(Context&)> body;
};

// Without options every case must pass. With --plant every case corrupts its own input and
// must then fail, which shows that its checks can see a fault.
inline int run(int argc, char** argv, const std::vector<Case>& cases)
{
    bool plant = argc > 1 && std::strcmp(argv[1], "--plant") == 0;
    if (argc > 1 && !plant) {
        std::printf("unknown option %s\n", argv[1]);
        return 2;
    }
    int bad = 0;
    for (const Case& c : cases) {
        Context context;
        context.plant = plant;
        context.verbose = !plant;
        try {
            c.body(context);
        } catch (const std::exception& error) {
            context.failures++;
            if (!plant)
                std::printf("  exception: %s\n", error.what());
        }
        bool ok = plant ? context.failures > 0 : context.failures == 0;
        if (plant)
            std::printf("%s %s (planted fault %s, %d checks failed)\n", ok ? "PASS" : "FAIL", c.name,
                        ok ? "caught" : "missed", context.failures);
        else
            std::printf("%s %s\n", ok ? "PASS" : "FAIL", c.name);
        bad += !ok;
    }
    std::printf("%zu cases, %d bad\n", cases.size(), bad);
    return bad ? 1 : 0;
}

}  // namespace check
