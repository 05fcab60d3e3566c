/ASYNC_ASSERT (1'b0)/{
N
s/(1'b0)\n  ) u_core_reset_sync/(1'b1)\n  ) u_core_reset_sync/
}
