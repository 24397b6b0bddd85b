be835e3eb3cbf37284468d952a614add60782299ee2582843a1cc453869bc6bd  elnath_rcu/final.def
77bf16ab037b92885b3673b671605fe6ca30dbe1287c0ae8066b8c59a140018f  rcu_channel/final.def
