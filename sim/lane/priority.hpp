// Reference of the lane's issue priority among eligible contexts.
#pragma once

#include <cstdint>

struct IssueCandidate {
    int ctx = 0;
    uint16_t evt = 0;
    int left = 0;   // tracks offered and not yet issued
};

inline bool event_older(uint16_t a, uint16_t b) { return int16_t(uint16_t(a - b)) < 0; }

// True when a wins the slot over b.
inline bool issue_before(const IssueCandidate& a, const IssueCandidate& b, bool swapped = false)
{
    if (a.evt != b.evt)
        return event_older(a.evt, b.evt) != swapped;
    if (a.left != b.left)
        return a.left > b.left;
    return a.ctx < b.ctx;
}
