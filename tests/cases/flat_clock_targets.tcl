# clock_report rejects: core_clk from core_clk
{core_clk core_clk 5.1 0.05 u_partition*}
{pixel_clk pixel_clk 2.7 0.5 *}
