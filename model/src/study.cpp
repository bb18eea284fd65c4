// Sample statistics and argument parsing shared by the study tools.
#include "study.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace vtx {

void Samples::add(double value)
{
    if (values_.empty()) {
        min_ = max_ = value;
    } else {
        min_ = std::min(min_, value);
        max_ = std::max(max_, value);
    }
    values_.push_back(float(value));
    sorted_ = false;
    sum_ += value;
    sum_squares_ += value * value;
}

double Samples::mean() const { return values_.empty() ? 0.0 : sum_ / double(values_.size()); }

double Samples::rms() const
{
    if (values_.size() < 2)
        return 0.0;
    double n = double(values_.size());
    double variance = (sum_squares_ - sum_ * sum_ / n) / (n - 1.0);
    return std::sqrt(std::max(0.0, variance));
}

double Samples::quantile(double fraction) const
{
    if (values_.empty())
        throw std::runtime_error("quantile of an empty sample");
    if (!sorted_) {
        std::sort(values_.begin(), values_.end());
        sorted_ = true;
    }
    double position = fraction * double(values_.size() - 1);
    size_t low = size_t(std::floor(position));
    size_t high = std::min(values_.size() - 1, low + 1);
    double weight = position - double(low);
    return (1.0 - weight) * values_[low] + weight * values_[high];
}

double Samples::core_width() const { return 0.5 * (quantile(0.841345) - quantile(0.158655)); }

Arguments::Arguments(int argc, char** argv)
{
    for (int i = 0; i < argc; ++i) {
        if (i)
            command_line_ += ' ';
        command_line_ += argv[i];
    }
    for (int i = 1; i < argc; ++i) {
        std::string key = argv[i];
        if (key.rfind("--", 0) != 0)
            throw std::runtime_error("unexpected argument: " + key);
        key = key.substr(2);
        if (i + 1 < argc && std::string(argv[i + 1]).rfind("--", 0) != 0)
            values_[key] = argv[++i];
        else
            values_[key] = "";
    }
}

long Arguments::integer(const std::string& name, long fallback) const
{
    auto found = values_.find(name);
    return found == values_.end() ? fallback : std::stol(found->second);
}

double Arguments::real(const std::string& name, double fallback) const
{
    auto found = values_.find(name);
    return found == values_.end() ? fallback : std::stod(found->second);
}

std::string Arguments::text(const std::string& name, const std::string& fallback) const
{
    auto found = values_.find(name);
    return found == values_.end() ? fallback : found->second;
}

bool Arguments::flag(const std::string& name) const { return values_.count(name) != 0; }

void Arguments::accept_only(const std::vector<std::string>& names) const
{
    for (const auto& entry : values_)
        if (std::find(names.begin(), names.end(), entry.first) == names.end())
            throw std::runtime_error("unknown option --" + entry.first);
}

}  // namespace vtx
