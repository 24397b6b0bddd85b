e4b008d0680cf6b46558c94463245f5323a860981a02fe64826c247b8fb16339  elnath_rcu/final.def
77bf16ab037b92885b3673b671605fe6ca30dbe1287c0ae8066b8c59a140018f  rcu_channel/final.def
