# Stock stitching: no lockup latches, so nothing to allow
