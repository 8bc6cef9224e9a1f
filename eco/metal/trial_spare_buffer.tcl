# Trial of the metal-only stage on the changed lane, never handed off.
# Group 0's spare BUFx2 goes into _16363_ (_32294_/Y to _32298_/A), the
# two-pin signal net nearest to it, so the function stays as it is.
set metal_new_nets {metal_trial_0}

set metal_spare_pins {
  {spare_0_buf A _16363_}
  {spare_0_buf Y metal_trial_0}
}

set metal_moved_loads {
  {_32298_ A metal_trial_0}
}
