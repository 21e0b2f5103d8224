# floorplan
# The outline is fixed at the derivative's RTL freeze, sized as the
# specification's Floorplan section derives it, with its own macros.
set core_width_um 1964.16
set core_height_um 1307.88

# macros
# The base's column stacks with the single-port macros. The lag macros are
# narrower than the context banks and stand at column A's west edge.
set column_a {
    {macro   stf  RM_IHPSG13_1P_256x32_c2_bm_bist rxfe_stf_lag 0 MX}
    {channel stf_ltf {rxfe_stf_lag 1.0 rxfe_ltf_lag 0.5} {stf ltf0}}
    {macro   ltf0 RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_ltf_lag 0 R0}
    {gap}
    {macro   ltf1 RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_ltf_lag 1 MX}
    {channel ltf {rxfe_ltf_lag 0.5 rxfe_lane 0.25} {ltf1}}
    {macro   ctx0 RM_IHPSG13_1P_512x64_c2_bm_bist rxfe_ctx 0 MX}
    {channel ctx {rxfe_ctx 1.0} {ctx0 ctx1}}
    {macro   ctx1 RM_IHPSG13_1P_512x64_c2_bm_bist rxfe_ctx 1 R0}
}
set column_b {
    {macro   lb0 RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_lookback 0 MX}
    {channel derotator01 {rxfe_lookback 0.5 rxfe_lane 0.125} {lb0 lb1}}
    {macro   lb1 RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_lookback 1 R0}
    {gap}
    {macro   lb2 RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_lookback 2 MX}
    {channel derotator23 {rxfe_lookback 0.5 rxfe_lane 0.125} {lb2 lb3}}
    {macro   lb3 RM_IHPSG13_1P_512x32_c2_bm_bist rxfe_lookback 3 R0}
}
