# rv64_core reduced macros: instruction data on the west edge, data on the east edge, pins facing the logic
place_macro -macro_name {u_core.u_icache.g_way\[0\].g_bank\[0\].u_data} -location {2.16 25.38} -orientation MY
place_macro -macro_name {u_core.u_dcache.g_way\[0\].g_bank\[0\].u_data} -location {53.46 25.38} -orientation R0
