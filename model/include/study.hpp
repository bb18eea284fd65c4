// Sample statistics and argument parsing shared by the study tools.
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace vtx {

class Samples {
public:
    void add(double value);
    size_t count() const { return values_.size(); }
    double min() const { return min_; }
    double max() const { return max_; }
    double mean() const;
    double rms() const;
    // Linear interpolation between order statistics, fraction in [0, 1].
    double quantile(double fraction) const;
    // Half of the central 68.27 % interval.
    double core_width() const;

private:
    mutable std::vector<float> values_;
    mutable bool sorted_ = true;
    double min_ = 0.0, max_ = 0.0;
    double sum_ = 0.0, sum_squares_ = 0.0;
};

class Arguments {
public:
    Arguments(int argc, char** argv);
    long integer(const std::string& name, long fallback) const;
    double real(const std::string& name, double fallback) const;
    std::string text(const std::string& name, const std::string& fallback) const;
    bool flag(const std::string& name) const;
    // Throws on an option outside the list, so a misspelt option never passes unseen.
    void accept_only(const std::vector<std::string>& names) const;
    std::string command_line() const { return command_line_; }

private:
    std::map<std::string, std::string> values_;
    std::string command_line_;
};

}  // namespace vtx
